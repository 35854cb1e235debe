Tempest-RDO specification
=========================

Tempest-RDO chooses the coding-tree split of each 64x64 luma CTU of an HEVC
encoder and streams the decisions to the entropy coder. It is one hard macro,
``tempest_rdo``, in ASAP7, clocked at 1.0625 GHz. Four instances stand in a
column of the SoC, one per wavefront CTU row, and each passes the bottom line
of its CTUs to the instance below.

This document is the specification. It defines every rule that the reference
model (``model/``) and the RTL share bit for bit, and it derives the main sizes,
the floorplan and the clocking. What you see at the pins and registers is in
the interface document (``doc/interface.rst``), and the integration notes say
how a chip team uses the macro.

Search
------

A CTU is searched as a quadtree of 85 nodes at four depths:

========  ===========  =======  ==========================
depth     node size    nodes    prediction blocks (PB)
========  ===========  =======  ==========================
0         64x64        1        four 32x32 transform blocks
1         32x32        4        the node
2         16x16        16       the node
3         8x8          64       the node
========  ===========  =======  ==========================

Nodes of one depth are numbered in Z-order (Morton order of their position in
the depth's grid). The four transform blocks of depth 0 are numbered 0 to 3 in
Z-order too, and at depth 0 "PB index" means the transform block's number.
Node records are addressed as depth 0 at 0, depth 1 at 1 + i, depth 2 at 5 + i
and depth 3 at 21 + i.

Every node is costed for the intra shortlist (up to eight modes, the same for
every node of a CTU) and for one merge candidate. Each depth keeps its own
reconstruction of the CTU, so the intra neighbors of a node inside the CTU come
from the reconstruction of the same depth. A node's reconstruction is the
reconstruction of its own best candidate, its leaf winner, whatever the later
split decision. This reconstruction is the search's estimate. Where the decided
tree mixes depths, it differs from what a decoder rebuilds, and the SoC's
encoding loop codes the decided tree again downstream.

Samples and memory words
~~~~~~~~~~~~~~~~~~~~~~~~

Samples are 8-bit luma. A memory word holds one 4x4 block: sample (x, y) of the
block is bits ``[8*(4*y + x) +: 8]``. A CTU holds 16 x 16 blocks, and block
(bx, by) of the CTU is at address ``16*by + bx`` of each 256-word memory.

Passes
~~~~~~

All lanes work in lockstep on one 4x4 block of one node. Lane i of pass c
costs shortlist entry ``LANES*c + i``, if that entry is below ``NUM_MODES``,
and is idle otherwise. A node therefore takes ``P = ceil(NUM_MODES / LANES)``
candidate passes. The merge SATD unit costs the node's merge candidate in pass
0. Each pass visits every block of the node: at depth 0 the blocks of
transform block 0 first, then 1, 2 and 3. Once the node's leaf winner is
known, a final pass regenerates the winner's prediction and residual, block by
block in raster order inside the PB, and sends them east. At depth 0 the final
pass is made per transform block, and the partner's reconstruction of each
transform block is needed before the next one's final pass.

Neighbors
~~~~~~~~~

A PB of size N at (x0, y0) in the CTU uses 4N + 1 neighbor samples, held as
one line ``L[0..4N]``::

    L[i]        = p[-1][2N-1-i]     for i = 0 .. 2N-1   (left column, bottom first)
    L[2N]       = p[-1][-1]                              (corner)
    L[2N+1+i]   = p[i][-1]          for i = 0 .. 2N-1   (above row)

where ``p[x][y]`` is the sample at CTU position (x0 + x, y0 + y). Availability
is decided per group of four samples (a unit), and the corner is a unit of its
own. A sample that lies outside the picture (see Picture edges) is never
available. Otherwise, for a sample at CTU position (x, y):

* x = -1 and 0 <= y < 64: the left CTU's right column. Available when
  ``ctu_x > 0``.
* y = -1 and 0 <= x < 64: the above line. Available when ``ctu_y > 0``.
* y = -1 and 64 <= x < 128: the above-right CTU's bottom line. Available when
  ``ctu_y > 0`` and ``ctu_x + 1 < PIC_WIDTH``.
* (-1, -1): available when ``ctu_x > 0`` and ``ctu_y > 0``.
* y >= 64, or x >= 128, or x >= 64 with y >= 0 (the CTU to the right): not
  available.
* Inside the CTU: let q be the index of the PB of the same depth's grid that
  contains the sample (grid 32 at depths 0 and 1, 16 at depth 2, 8 at depth
  3). The sample is available when q < p, the current PB's index.

The value of an available sample inside the CTU is taken from:

* the original samples, in the candidate passes of depth 0 (transform blocks 1
  to 3 use their predecessors' original samples, because their reconstruction
  is not there yet);
* otherwise the reconstruction of depth ``min(d, skip_depth[a])``, where d is
  the PB's depth and a the 8x8 area that holds the sample. ``skip_depth`` is 3
  for every area at the start of a CTU, and an early skip at depth s sets it to
  s over the skipped node's areas.

Samples outside the CTU come from the left column registers (the right column
of the previous CTU's decided reconstruction) and from the above line buffer.

Substitution
~~~~~~~~~~~~

If no unit is available, every ``L[i]`` is 128. Otherwise let f be the
position of the first available sample in L. Every sample before f takes
``L[f]``, and every later unavailable sample takes the value of the sample just
before it, after substitution. This is HEVC's substitution written over L.

Smoothing
~~~~~~~~~

The filtered line F is used for planar at every size, and for angular mode m
when ``min(|m - 26|, |m - 10|)`` exceeds 7 at N = 8, 1 at N = 16 and 0 at
N = 32. DC never uses it. The plain filter is::

    F[0] = L[0],   F[4N] = L[4N]
    F[i] = (L[i-1] + 2*L[i] + L[i+1] + 2) >> 2      for i = 1 .. 4N-1

At N = 32, when ``CTRL.STRONG_SMOOTHING`` is set,
``|L[64] + L[128] - 2*L[96]| < 8`` and ``|L[64] + L[0] - 2*L[32]| < 8``, the
strong filter replaces it::

    F[64] = L[64],  F[0] = L[0],  F[128] = L[128]
    F[64+1+i] = ((63-i)*L[64] + (i+1)*L[128] + 32) >> 6   for i = 0 .. 62
    F[64-1-i] = ((63-i)*L[64] + (i+1)*L[0]   + 32) >> 6   for i = 0 .. 62

Prediction
~~~~~~~~~~

The shortlist takes planar (0), DC (1) and the angular modes of non-negative
angle, 2 to 10 and 26 to 34. The angular modes 11 to 25 need HEVC's projected
reference extension, which would put a mux from the whole left or above line
into every sample of every lane. They are left out, and a write of such a mode
is refused (see the interface document).
``A(m)`` for modes 2 to 10 is 32, 26, 21, 17, 13, 9, 5, 2, 0, and for modes 26
to 34 it is 0, 2, 5, 9, 13, 17, 21, 26, 32.

R is L, or F where the rule above says so. With ``p[x][y]`` written for the
samples of R and n = log2(N), the prediction of sample (x, y) of the PB is:

* Planar: ``((N-1-x)*p[-1][y] + (x+1)*p[N][-1] + (N-1-y)*p[x][-1] +
  (y+1)*p[-1][N] + N) >> (n+1)``.
* DC: ``dc = (sum of p[i][-1] and p[-1][i] for i = 0 .. N-1 + N) >> (n+1)``,
  taken from L. At N < 32 the edge is filtered: (0, 0) gets
  ``(p[-1][0] + 2*dc + p[0][-1] + 2) >> 2``, (x, 0) for x > 0 gets
  ``(p[x][-1] + 3*dc + 2) >> 2``, (0, y) for y > 0 gets
  ``(p[-1][y] + 3*dc + 2) >> 2``, and the rest is dc.
* Vertical modes 26 to 34: ``ref[k] = R[2N + k]``, ``t = (y+1)*A``,
  ``i = t >> 5``, ``f = t & 31``, and the sample is
  ``((32-f)*ref[x+i+1] + f*ref[x+i+2] + 16) >> 5``. Where f is 0 the
  sample is ``ref[x+i+1]`` and the second term is not read.
* Horizontal modes 2 to 10: ``ref[k] = R[2N - k]``, ``t = (x+1)*A``, and the
  sample is ``((32-f)*ref[y+i+1] + f*ref[y+i+2] + 16) >> 5``.
* At N < 32, mode 26 sets column x = 0 to
  ``clip(p[0][-1] + ((p[-1][y] - p[-1][-1]) >> 1))`` and mode 10 sets row
  y = 0 to ``clip(p[-1][0] + ((p[x][-1] - p[-1][-1]) >> 1))``, with clip to 0 ..
  255 and an arithmetic shift, both from L.

Cost
~~~~

The residual of a 4x4 block is ``orig - pred`` (9-bit signed). Its Hadamard
transform is ``H = M * D * M`` with::

    M = [ 1  1  1  1
          1 -1  1 -1
          1  1 -1 -1
          1 -1 -1  1 ]

and the block's SATD is ``(sum of |H[i][j]| + 1) >> 1``. A candidate's SATD is
the sum over all blocks of the node (all four transform blocks at depth 0).

Rates are in eighth-bits: an intra candidate's rate is its shortlist entry's
``RATE``, the merge candidate's is ``MERGE_RATE + 8 * merge_index``, and a
split costs ``SPLIT_RATE``. Lambda is the 16-bit Q8 entry ``LAMBDA[qp]`` of
the CTU's QP. Then::

    cost(rate)  = (lambda * rate + 1024) >> 11
    J           = min(2^24 - 1, SATD + cost(rate))

The leaf winner is the candidate of least J. Between intra candidates a tie
goes to the lower mode number, and an intra candidate wins a tie against the
merge candidate. ``J_leaf`` is the winner's J.

Early skip
~~~~~~~~~~

At depths 0, 1 and 2, with ``CTRL.EARLY_SKIP`` set, a node that lies inside
the picture is skipped when::

    J_merge < min(2^24 - 1, (lambda * SKIP_SCALE) >> 8)

A skipped node keeps its own candidates and leaf winner, which may be intra,
and is reconstructed and sent east like any other node, but the nodes below it
are not searched, and ``skip_depth`` of its areas is set to its depth. While
early skip is enabled, a node's merge cost is known after its pass 0, before
any node below it starts. With early skip off no node can be pruned, and the
sequencer does not wait for it.

Split decision
~~~~~~~~~~~~~~

Decisions are made bottom-up, with the rules of Picture edges first. A
depth-3 node and a skipped node are leaves, with ``J_final = J_leaf``. Any
other node is split when::

    J_split = min(2^24 - 1, J_final(c0) + J_final(c1) + J_final(c2) + J_final(c3)
                             + cost(SPLIT_RATE))
    J_split < J_leaf

and then ``J_final = J_split``; otherwise it is a leaf with
``J_final = J_leaf`` (a tie is no split).

The decided tree gives each 8x8 area a decided depth, the depth of the leaf
that covers it.

Picture edges
~~~~~~~~~~~~~

A picture need not be a whole number of CTUs. ``PIC_SIZE`` gives its size in
CTUs, rounded up, and ``PIC_LAST`` the width of the last CTU column and the
height of the last CTU row in units of 8 samples, less one. The CTU at
(``ctu_x``, ``ctu_y``) therefore has a valid width of
``W = 8 * (LAST_WIDTH + 1)`` when ``ctu_x = PIC_WIDTH - 1`` and 64 otherwise,
and a valid height H alike from ``LAST_HEIGHT`` and ``PIC_HEIGHT``. A sample
at CTU position (x, y) with x < 64 lies outside the picture when x >= W or
y >= H. A sample of the above-right CTU's line (y = -1, 64 <= x < 128) lies
outside when ``ctu_x + 1 = PIC_WIDTH - 1`` and
``x - 64 >= 8 * (LAST_WIDTH + 1)``.

A node of size S at (x0, y0) is inside when ``x0 + S <= W`` and
``y0 + S <= H``, outside when ``x0 >= W`` or ``y0 >= H``, and crossing
otherwise. Because W and H are multiples of 8, only nodes of depths 0 to 2
can cross. Every node is searched, reconstructed and sent east as in a whole
CTU, on the samples that the west stream carries beyond the edge, and the
neighbor rules apply to every PB, whatever its class. With early skip off, the
passes and the streams therefore do not depend on the edge. The cycle count
does, because a PB beyond the edge has no available neighbors and does not
wait for its predecessors. The depth-3 chain of an edge CTU is short, so the
lanes and the chain of depth 1 rather than depth 3 set its time (see
Sequencing). With early skip on, a crossing or
outside node is never
skipped, so its subtree is searched where a whole CTU might prune it. The
decision changes as follows:

* an outside node is a leaf with ``J_final = 0``, is never skipped and gets no
  record;
* a crossing node is never skipped and is always split, with
  ``J_final = min(2^24 - 1, J_final(c0) + J_final(c1) + J_final(c2) +
  J_final(c3))``, because HEVC splits a coding block that crosses the picture
  edge without coding a split flag;
* an inside node is decided as below.

The samples beyond the edge can still move the search's estimate near the
edge: a crossing node's leaf winner depends on them, and an inside node of
the same depth may take neighbors from that node's reconstruction inside the
picture. They never make the decided tree illegal, because crossing nodes are
always split and outside nodes send no record. The encoder's padding is fixed,
so the result is reproducible.

Lines passed on
~~~~~~~~~~~~~~~

Once the CTU is decided, its right column and bottom row are read from the
reconstruction of each area's decided depth. The right column becomes the left
column of the next CTU, and the bottom row goes out on the south link. Both are
the search's estimate, as above.

Records
~~~~~~~

For each CTU, the decided tree is sent to the entropy coder in pre-order: a
node's record, then, if it is split, its four children's subtrees in Z-order.
Outside nodes are left out, and ``last`` marks the last record sent. The
record format is in the interface document.

Cycle budget
------------

Lane work is ``P + 1`` passes over the 1,024 blocks of the four depths. With
eight modes on four lanes that is three passes, 3,072 cycles a CTU, against
the target of 4,096.

The binding limit is the chain of the 64 depth-3 nodes, each of which needs
its Z-order predecessor's reconstruction. Counted from the cycle in which a
node's first block is picked, its step holds:

===============================================  ======
step of a depth-3 node                           cycles
===============================================  ======
two candidate passes                             8
lanes, SATD and cost unit until the final pass   10
final pass                                       4
lanes, tap and east output register              8
partner                                          16
return                                           4
===============================================  ======

The successor's first block is picked in the cycle in which the last returned
word is captured, 50 cycles after the node's own, and it enters the lanes 5
cycles after that word was at the pins. A node waits only for the PBs that
hold its neighbors, though. Nodes 8, 16, 24 and so on (every index that is a
multiple of 8) do not need their Z-order predecessor and follow it after 22
cycles. The chain therefore takes 56 steps of 50 and 7 of 22 cycles, 2,954 in
all. Depth 3 starts once its first merge word is parked, after those of depth
0 (256 words), of depth-1 node 0 (64) and of depth-2 node 0 (16), because the
merge stream comes in pre-order. That is 357 cycles after the stream is
armed. The 2,300 cycles of depth 0 to 2 lane work fill the gaps of the chain,
because the sequencer may switch the lanes to another depth at any block (see
Sequencing).

The partner returns PBs in order, one word a cycle, so the return port is
busy 64 cycles for each 32x32 PB (four transform blocks of depth 0 and four
PBs of depth 1), 16 for each of depth 2 and 4 for each of depth 3, 1,024
cycles a CTU. Between two depth-3 returns of the chain the port is free for
only 46 cycles, so a 64-word return always delays the chain. Its final pass
can go out only between two depth-3 final passes, and the next depth-3 return
then waits behind its 64 returned words. Started in the cycle after a depth-3
final pass, it costs the chain 79 cycles, and more when it starts later in
the step, so the eight of a CTU cost the chain about 630 cycles at best.

The testbench measures ``ctu_cycles`` as the longest interval between the
last decision records of two consecutive CTUs. That interval is the period of
the search, from one CTU's decision to the next, plus the difference between
the two CTUs' record tails. With early skip off the search does not depend on
the samples, so a no-skip case sets the figure only through its record
counts, its place in the picture and the depths that its lines are read from.
The worst order of records is a CTU of 85 records after one of 1. The decision
port sends one record a cycle (see Sequencing), so that order adds 84 cycles
to the period. The RTL of run W5 sends one every 3 cycles, and there the
workload's 57 records after 1 add 168. The figure that counts against the
target is the worst interval of the testbench's workload run. It runs the
``workload`` case, a row of whole CTUs, then ``edge_right``, which crosses a
row end after a right-edge CTU 32 samples wide, and ``edge_bottom``, a bottom
row 32 lines high. The same run takes seven 4 x 3 pictures at partner
latencies from 1 to 16 cycles, and fails if any of their intervals exceeds
4,096 cycles, because the partner may start a return at any time after a PB's
last word. In ``edge_rows`` (a bottom row 32 lines high) and ``edge_column`` (a
last column 32 samples wide) every CTU splits to depth 3. In the other five
the CTUs alternate between every node and the fewest records, so that CTUs of
every node enter a bottom row 32 lines high and the corners of 48 x 32 and 32
x 24 samples after CTUs of 1 or 3 records, in both phases. That is the worst
order of records at the edges. Whole CTUs take it in the ``alternating`` case.

The cycle-level model of the sequencer (``model/schedule.py``) follows the
RTL cycle by cycle: the pick, the reference builder's walk over neighbor
units, the memory ports with merge parking, the east port and the partner,
the cost unit's latencies and the CTU's end with its line reads and records.
It models whole CTUs only. On both no-skip cases with eight modes it gives the figure of the
testbench's workload run of the RTL to the cycle, and every interval between
last records within 10 cycles. The RTL columns below are that run with the
sequencer traced (``make bench-trace``), which prints the 4,425 cycles of run
W5, and the model of it. The last column is the model of the combined change
that this section and the next two describe. It arms the next CTU's merge
stream 236 cycles before the decision, so its first row is negative.

==========================================  =======  ==========  =====  ========
interval that sets ``ctu_cycles``,          earlier  RTL, bench  RTL,   combined
workload case                               model    run         model  change,
                                                                        model
==========================================  =======  ==========  =====  ========
previous decision to the next merge stream  53       57          57     -236
merge stream to the first depth-3 block     339      357         357    342
depth-3 chain, steps of 50 and 22 cycles    2,954    2,954       2,954  2,954
64-word final passes and returns            693      694         696    712
depth-3 merge reads held by parking         0        128         129    0
other stalls of the chain                   48       33          30     46
last depth-3 block to the decision          24       34          34     34
period, decision to decision                4,111    4,257       4,257  3,852
record tails (57 records after 1)           0        168         168    56
``ctu_cycles``                              4,111    4,425       4,425  3,908
==========================================  =======  ==========  =====  ========

The earlier model left out the records, the merge parking and its port
conflicts, and counted the final pass from 2 cycles earlier. The 314 cycles
between it and the RTL are the record tails (168), the merge reads of depth 3
that gave way to parking (129), the parking pipeline and the arm of the merge
stream at the end of the CTU (22), and the cost unit's decision latency (10),
less 15 cycles of other stalls.

The RTL of the first attempt (release-first sequencing, run W5) misses the
target. Two further attempts were planned and then reviewed (Design review,
Review of the sequencing change for the cycle target). They are now one
change, the combined change, which keeps the interface's rules for the east
port and the results. Against run W5 it never holds a merge read of depth 3 or
of a final pass for parking, starts a depth-1 final pass only within 1 cycle
of a depth-3 final pass, and sends one record a cycle. It also takes the
next CTU's first 448 merge words while the CTU is still searched, with depth
0's line samples kept in a line buffer. The transform blocks of depth 0 keep
the first-block priority of a released PB, as in run W5. The model gives, for
each sequencing:

==========================================  ========  =========  ===========
sequencing                                  workload  sustained  alternating
==========================================  ========  =========  ===========
RTL of run W5, testbench                    4,425     4,377      4,509
RTL of run W5, model                        4,425     4,377      4,509
attempt 2 as first planned                  4,118     4,090      4,146
attempts 2 and 3 as first planned           3,909     3,981      4,130
attempts 2 and 3, transform blocks keeping  3,882     3,927      3,983
their first-block priority
combined change                             3,908     3,934      3,956
combined change, RTL, testbench             3,928     3,955      3,999
combined change, depth 0's candidates       3,871     3,855      3,899
first, model
the same, RTL, testbench                    3,790     3,774      3,818
its first two RTL steps, testbench          4,302     4,254      4,386
its first two RTL steps, model              4,356     4,308      4,440
==========================================  ========  =========  ===========


The ``alternating`` case holds six CTUs of row 1 of a picture 6 CTUs wide,
with 8 modes and 85 and 1 records in turn from 85, whose lines come from depth
3 in the 85-record CTUs and from depth 0 in the others. The model also runs
the same CTUs in the other order, from 1 record, which gives the same 3,956
cycles. In both orders the figure is set by an 85-record CTU after a 1-record
one. The testbench figure of the
alternating case was measured on the RTL of run W5 with the cost unit's sums
of the next section, which leave the figures of the other two cases as they
were.

The plans as first written miss the depth-0 turnaround by 26 to 48 cycles,
and their merge words can overwrite words that the previous CTU still reads
(see Memory ports), so their rows are for comparison only.

The combined change meets the target in the model with 140 cycles to spare,
less than the 314 cycles by which the earlier model missed the RTL, so the
target counts only where the testbench measures it on the new RTL, in the
workload runs of ``workload`` and ``alternating``. The RTL of the whole
change gives 3,928, 3,955 and 3,999 cycles there, 97 cycles under the target
at worst. The model is 20 to 43 cycles short of these figures, and each
interval between last records lies within 63 cycles of the testbench's. The
model's first two RTL steps (the merge reads and the depth-1 window) were
instead 54 cycles over the testbench on every case, because the traced run
places one 64-word return better than the model does. The model's bench test
holds it to the combined change's intervals within 64 cycles, and to the RTL
of run W5 within 10.

The RTL takes depth 0's candidate blocks ahead of those of depths 2 and 1 (see
Sequencing), which gives 3,790, 3,774 and 3,818 cycles on the three cases.
There the model lies 81 to 96 cycles above each interval of the testbench,
because its 64-word final passes cost the depth-3 chain 715 cycles where the
traced run of the RTL shows 587, and its bench test holds it to that offset.

The figures assume a merge stream that offers a word in every cycle from the
arm, a partner that starts each return 16 cycles after a PB's last word with
``pred_ready`` high, an entropy coder that takes a record every cycle and a
south link that takes the line at once (integration notes, Streams). In the
model, a south link that still holds the previous line 300 cycles after the
CTU's search ends brings the workload to 4,146 cycles, and a return of
transform block 3 that starts 300 cycles late brings it to 4,208.

The windows of 14 and 48 cycles were chosen on the workload case, which is
also the case that measures the figure, while the windows of 64-word final
passes follow from the cost of their returns. The ``sustained`` case, on which
no setting was chosen, differs from the workload only in its record counts
and its place in the picture. For every sequencing the model checks that no
access of a CTU to a reconstruction memory comes after its successor's merge
word has been parked at that address, also with the south link held for 100
and 300 cycles and with transform block 3 returned 200 and 300 cycles late.
It also checks that every PB's Z-order successor is picked in the cycle in
which the PB's last returned word is captured, or earlier, and that the line
reads of a CTU never pause.

The 5-cycle turnaround runs from the last reconstructed word of a PB at the
east port to the first block of its Z-order successor at the lane inputs:
port register, neighbor register update, substitution and smoothing, window
register, lane input.

Sequencing
----------

The sequencer keeps one context for each depth: the depth's next PB, its pass
and block position, and whether it waits. The reference builder keeps, for
each depth, neighbor registers that gather the next PB's samples while the
current PB is costed, bypass capture of the reconstruction arriving at the
east port, and the window registers (L and F) that the lanes read. Each lane
and the merge SATD unit keep one SATD accumulator for each depth. So the
sequencer can issue a block of any ready depth in any cycle, and an
interrupted depth resumes where it stopped.

A PB is ready for its candidate passes when every available neighbor unit has
its final value: the reconstruction of its PB (or of the skipped node that
covers it) has been written, or the last word of it has passed the bypass.
For the next PB of a depth, all but the units inside the PB whose
reconstruction is in flight are read from memory during the current PB's
passes, and the rest are captured from the east port.

A PB whose neighbors have just become final takes the lanes for its first
block ahead of all other work, so that it enters the lanes within the 5-cycle
turnaround. The final passes of the four transform blocks of depth 0 are such
PBs too, because the turnaround counts depth 0. Returns come one word a cycle
on one port, so two such releases are at least 4 cycles apart. The first
merge word and the first original block of each depth's next PB are read
ahead into registers, so that no memory-port conflict delays that first
block. After it, the usual order resumes: a final pass already running goes
first, then the final pass of depth 3, then depth-3 candidate blocks, then the
final passes of depths 2 and 1 in their windows, then the candidate blocks of
depths 0, 2 and 1, in that order. While depth 3 works on a PB beyond the
picture edge, depth 1's candidate blocks go ahead of depth 2's.

Depth 0 takes its candidate blocks first because its four final passes form a
chain of their own, each transform block behind the previous one's return,
about 500 cycles with little lane work. Picked early, depth 0 runs that chain
during the search. Picked last, it would run it after the decision whenever
the lanes finish before the depth-3 chain, which happens in edge CTUs and with
a partner that returns sooner than 16 cycles. The CTU would then end about 500
cycles after its decision, and the next CTU's merge stream, which waits for
depth 0's last reconstruction (see Memory ports), would be armed only at the
end.

In a CTU on the right or bottom edge, the PBs of depth 3 beyond the edge
follow each other without waiting, so depth 3 keeps a PB in work almost to
its end. The final passes of depths 1 and 2 then seldom find their windows
open, and depth 1's candidate blocks come last. The chain of depth 1, four
nodes each behind its predecessor's reconstruction, runs late with little
else for the lanes, and sets the CTU's decision and, through its last
return, the CTU's end.

While the PB of depth 3 in work lies beyond the edge, with its column above
``LAST_WIDTH`` or its row above ``LAST_HEIGHT`` in units of 8 samples, the
final passes of depths 1 and 2 may therefore start at any time and depth 1's
candidate blocks go ahead of depth 2's. Whole CTUs never meet that condition.
Either rule alone leaves intervals above 4,096 cycles.

With these rules and early skip off, the workload run's cases and a sweep by
hand give at most 4,033 cycles between last records at partner latencies of
1 to 16 cycles (run Y7). The sweep covers 4 x 3 pictures with every last width and height of 8 to
64 samples, whose CTUs alternate between every node and the fewest records in
both phases, 2 x 3 and 1 x 4 pictures of the same kind, corner CTUs, and mixed
contents and QPs. The highest figure comes at a last column 8 samples wide
with a partner at 16 cycles.

The cost unit decides each depth-3 leaf as it comes, because every node of
depths 0 to 2 keeps its own children's sum. A late leaf of depth 1 or 2
therefore holds no decision of the depths below it, and the cost unit's queue
of four depth-3 leaves waits only while the previous CTU's records are read.

Only one final pass is in progress at a time, because the partner takes PBs
one after another. The final passes of depths 1 and 2 start only while depth
3 waits between two PBs. The sequencer counts the cycles since the last block
of a depth-3 final pass in a 6-bit counter, from 0 in the cycle after it. The
counter stops at 63 and is set to 63 at CTU start. A final pass of depth 1 or
2 may start when:

===============================  ========================================
final pass                       condition
===============================  ========================================
depth 2 (16 words)               the count is at most 14
depth 1 (64 words)               the count is at most 1
either                           the count is at least 48
either                           depth 3 has no PB left
either                           depth 3's PB lies beyond the edge
===============================  ========================================

A final pass of depths 1 to 3 must also leave the lanes free for the next
transform block. While that block waits for its predecessor, the sequencer
counts the words still to come up to the predecessor's last one, and starts a
final pass only if more than 85 are left for depth 1, 25 for depth 2 and 10
for depth 3.

A 16-word return started in its window comes back before the next depth-3
return is due. A 64-word final pass started at once delays the next depth-3
node by 79 cycles, the least that its return allows, and every cycle that it
starts later adds to that. The third row lets depths 1 and 2 go while depth
3 waits on other work, behind a 64-word return or, with early skip, for a
skipped node's reconstruction. Both no-skip cases reach it behind 64-word
returns, and the model's figures move when 48 is changed to 40 or 56. A rule
that the third row also waits for an idle east port was planned to keep the
transform blocks from chaining, but they no longer take a window. In the RTL
it cost 53 cycles on every case, so it is not part of the change.

A final pass may be issued before its leaf winner is known. The winner reaches
the lanes with the pass's first block, because the leaf latency of the cost
unit and the lane latency are fixed.

A CTU ends once every depth has sent its last final pass, the CTU is decided
and every PB sent east has come back. The line reads then start as soon as the
south buffer has passed on the previous CTU's line. Once started they never
pause, one a cycle, the right column top down and then the bottom row. Areas
decided at depth 0 are read from the line buffer, the others from their
depth's reconstruction memory. The next CTU's merge stream is armed before the
CTU ends where Memory ports allows it, and otherwise in the cycle of the first
line read. The CTU's end also waits until its own 1,024 merge words are
parked. The arm clears the count of parked words, so once the next CTU's
stream is armed, a flag stands for the CTU's own full count, both at its end
and where a block checks that its merge word is parked.

The decision port sends one record a cycle. The record walk follows the
decided depth of each 8x8 area rather than the split bit of the record just
read, and it finds each node one ahead, so that the node memory's address
comes from a register and the memory is read every cycle. The walk would hold
in a cycle in which a node write takes the port, but no node write meets it.
The cost unit decides nothing while the walk runs, the root's write comes in
the cycle before the walk's first read, and the next CTU's search starts only
after the last record has left. Two records can be in flight when
``decision_ready`` falls, so a two-entry buffer stands ahead of the decision
output register and ``decision_ready`` only enables registers. An assertion
checks that each record's split bit matches the walk's choice from the decided
depths.

A core reset clears the arm, the hold of the merge stream, the record buffer
and the window counter. The line buffer holds data only.

Memory ports
~~~~~~~~~~~~

Each memory has one port. Its read data is valid only in the cycle after the
read, and a reader captures it in a register beside the memory in that cycle.

===============  ====================================================
memory           users, in priority order
===============  ====================================================
u_orig0/1        west stream writes (the loading half only); reads for
                 lanes, merge SATD and depth-0 neighbors (the searched
                 half)
u_recon0 to 3    reconstruction writes from the east port; neighbor
                 reads; merge reads for pass 0 and final passes; line
                 reads at the end of a CTU (u_recon1 to 3 only); merge
                 stream writes (parking)
u_nodes          node record writes; record reads for the decision port
===============  ====================================================

The reconstruction write from the east port always wins. The reference builder
takes the newest neighbors from its bypass capture, never from a memory written
in the same cycle.

A merge read wins the port over a merge word waiting to be parked. The
sequencer still holds back a merge read for a candidate block of depths 0 to
2 while a word waits to be parked in the same memory, because those depths
read merge words in long runs, and without the hold the merge stream would
stall and delay depth 3's first words. The merge reads of depth-3 blocks and
of final passes are never held, because they lie on the depth-3 chain.

The merge stream's words are parked in the node's own region of its depth's
reconstruction memory, which is free until the node's reconstruction returns.
So the next CTU's words may be parked only where the previous CTU no longer
reads. The stream is armed early, during the CTU's search, once all of the
following hold:

* depth 0 has sent its last final pass, and the last word of transform block
  3 has come back and been written;
* at depths 1 to 3, node 3, 12 or 48 has started, or the depth's scan has
  passed it and no PB up to it waits to start;
* the CTU's own 1,024 merge words are parked.

The stream then runs up to word 448 and is held there until the CTU's line
reads are done. Words 0 to 255 fill ``u_recon0``, which the CTU no longer
reads once depth 0's last reconstruction is written, because depth 0's
line samples are kept in the line buffer. Words 256 to 447 fill the regions
of node 0 of depth 1, nodes 0 to 3 of depth 2 and nodes 0 to 15 of depth 3,
the top-left quarter of each depth. The last PB of each depth that reads a
neighbor there is the node named above, whose above-left sample is the
quarter's bottom-right one, and a PB reads its neighbors before it starts. An
early skip can prune that node, and the nodes ahead of it in the depth can
then still wait, so the scan's position stands for it. No line read falls in
the quarter. The merge indexes that these words bring replace
those of the same nodes, which issue no more blocks in the CTU.

The line buffer holds depth 0's right column and bottom row, 128 samples
(1,024 bits). It takes them from the east port as transform blocks 1, 2 and 3
come back, and keeps them until the line reads are done. It is placed beside
the reconstruction port behind one clock gate that only depth-0 returns
enable.

If the stream has not been armed early when the line reads start, it is armed
in the cycle of the first line read, which comes after the south buffer is
free. With early skip on, the CTU's own words may still be arriving then, and
the stream is armed when the last one is parked. Line reads win the port over
parking. The word with stream position ``a`` is parked no earlier than ``a +
4`` cycles after the arm, the words of depths 1 to 3 start at position 256,
and the 31 line reads take 31 cycles from the arm. So every line word is read
before the next CTU's word overwrites it. Had the stream been armed when the
line phase starts, a south link that holds the previous line would let parked
words overwrite line words before they are read.

Sizes
-----

Units
~~~~~

``LANES`` is 4 with a merge SATD unit. The other configuration that keeps the
passes full, five lanes that each take the merge candidate, was weighed at
the first synthesis (see `First synthesis`_).

======================  ==========================================
unit                    module
======================  ==========================================
sequencer               ``rdo_sequencer``
APB bridge, registers   ``apb_bridge``, ``rdo_regs``
reference builder       ``ref_builder``
lanes                   ``pred_lane`` x ``LANES``
merge SATD              ``merge_satd``
cost and decision       ``cost_decide``
reconstruction port     ``recon_port``
above-line exchange     ``above_line``
memories                ``sram_256x128``, ``sram_128x64``
======================  ==========================================

First synthesis
~~~~~~~~~~~~~~~

The first synthesis of the whole RTL came to 201,943 cells, four times the
planned 50,000 and above the ceiling of 150,000 synthesized cells. Four lanes
with the merge SATD unit stayed, because five lanes that each take the merge
candidate come to about 13,500 cells more and give the same ``ctu_cycles``
(the depth-3 chain binds, not the lane work). The lanes, the reference
builder, the reconstruction port and the above-line unit were then reworked
for area with the same function. The corrected estimate is what the RTL of
commit ``3fc6a7d`` synthesizes to (run C1 in ``runs/``):

=========================  ========  =========  ==========
unit                       first     corrected  flip-flops
=========================  ========  =========  ==========
four lanes                 69,436    48,400
reference builder          79,574    36,800
reconstruction port        14,764    10,500
cost and decision          9,585     9,600
sequencer                  8,124     7,400
above-line exchange        9,653     5,500
merge SATD                 5,395     4,100
registers and bridge       5,368     5,400
whole macro, hierarchical  201,943   131,257
whole macro, flat          179,406   124,946    33,619
=========================  ========  =========  ==========

The per-unit figures of the corrected column come from hierarchical
synthesis of the reworked units, and only the flat total is of one run. The
registers dominate: the per-depth neighbor lines and windows, the window
copies beside the lanes and the lanes' pipelines hold most of them, which the
first estimate of 12,000 scan flip-flops left out.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``14583c5``. Since commit ``3fc6a7d`` it gained
the picture-edge rules (``PIC_LAST``), the release-first sequencing that
meets the 5-cycle turnaround, and indices that never leave their arrays.
It synthesizes flat to 126,917 cells with 34,215 registers (run F1). The outline is frozen with it: 52 %
utilization at 3:2 gives a core of 290.736 x 193.860 um and, with the
2.16 um margin, a die of 295.056 x 198.180 um (58,474 um2), which
``flow/settings.tcl`` now fixes. A later change of the RTL needs a reason
from a report, a review or a failing test.

Release 1.1 amends the outline. The die of 1.0 was 198.180 um tall, which is
not a multiple of 0.192 um, the common pitch of the M4 to M7 tracks on which
every west and east pin stands. In a column abutted at the die height the
three upper instances therefore had their side pins 8 to 44 nm off the chip's
tracks, and the router found no access point for them. The die of 1.1 is
295.056 x 198.144 um (58,464 um2), 1,032 pitches of 0.192 um tall. The core,
its 718 rows, the memories and the west and east margins stay as frozen,
and the north margin is 36 nm narrower (2.124 um). The RTL is unchanged.

Timing budget
~~~~~~~~~~~~~

At SS the period of 941 ps less 28 ps of uncertainty, about 110 ps of scan
flip-flop clock-to-output, 35 ps of setup and about 56 ps of OCV leaves about
710 ps. RTL stages are sized to about 600 ps of logic. The hops of about 110 um
between the east port, the reference builder and the lanes are plain register
stages. Every port goes through one register inside the pins, and every memory
read is captured beside the memory.

Floorplan
---------

The first estimate was 8,000 um2 of standard cells and 8,790 um2 of memories
(six 16.72 x 84 um and one 16.72 x 21.6 um). The outline is a 3:2 rectangle at
52 % utilization (standard cells, taps and memories over the core), recomputed
from the synthesized netlist by the floorplan script and frozen at RTL
freeze. For the frozen RTL the cells take 20,299 um2 and the memories
8,788 um2, 29,087 um2 in all, and the taps 0.40 % of the core. At 52 % that
gives a core of 290.736 x 193.860 um (56,362 um2) and, with the 2.16 um
margin, a die of 295.056 x 198.180 um, which release 1.1 amends to
295.056 x 198.144 um (section RTL freeze).

==========  ======  ===========================================
edge        pins    ports
==========  ======  ===========================================
west        285     original samples (152), merge prediction (133),
                    from y 27.2 um to the north end
west, SW    92+17   clocks and resets (4), APB (88), scan (17),
                    from y 4.1 to 24.8 um, ``clk`` southernmost
east        481     prediction and residual (285), reconstruction
                    (130), decision records (66)
north       66      above line in
south       66      above line out
==========  ======  ===========================================

At a pitch of 0.192 um on each of two layers, the east edge needs about
46 um of its 197 um, so the pins spread over the part beside the
reconstruction memories.

Data flows west to east. A memory is 84 um tall, so the memories stand in one
east-west row. The two original memories are a mirrored pair on the west side,
and the four reconstruction memories two mirrored pairs on the east side, next
to the east port that writes them. Each pair's pin edges face each other across
a channel about 20 um wide, which holds the capture registers and hold buffers
and carries no blockage. Buses leave the pairs over the memories on M5 to M7.
The node memory sits in the southeast, beside ``cost_decide`` and the decision
port. The lanes fill the middle, the reference builder lies between the
reconstruction memories and the lanes, and ``above_line`` sits under the north
and south link pins. The sequencer and the APB bridge sit in the southwest
corner beside their pins. Memories stand at least 10 um from the core edge,
with soft placement blockages on their backs.

Pins: west stream pins on M4, east pins alternating between M4 and M6, north
and south pins on M5 and M7. Each ``above_in_*`` pin sits at exactly the x
offset of its ``above_out_*`` twin, so that stacked instances connect by
abutment. Abutted instances leave no channel between them, so the south edge
holds only the ``above_out_*`` pins. The clocks, resets, APB and scan pins
stand on the west edge at its south end, the southwest corner where the
chip's clock tree drops, alternating between M6 and M4 with ``clk`` first on
M6, the spine's layer.

Signals route on M1 to M7. The grid has followpins on M1 and M2, straps on M5
and M6 through the logic and over the memories (whose pins are on M4), narrow
M7 straps on a 10.8 um pitch that join M6 to the supply mesh where they
cross, and M8 and M9 for the supply, with M9 as the block's supply pins.
M8 and M9 carry no signals, so each rail has a 1.6 um strap on both every
10 um, at x and y = 4.66 um plus multiples of 10 um for VSS and 9.66 um plus
multiples of 10 um for VDD. At the first 50 um pitch the cells between two
M8 straps of a rail hung on up to 37 um of the narrow M7 straps, and the
drop was 8.1 % on VDD and 16.4 % on VSS (record of run R1). M8
must not be joined straight to M6: where an M8 strap lies on an M6 strap that
puts a via row along its whole length, which closes M7 across the die
(record of run G3). IR drop is analyzed
with each rail fed at bump sites on M9 on a 50 um pitch, the two rails offset
by 25 um, using 2.0 mW for each 256x128 memory and 0.8 mW for the 128x64 one.
A bump's pad covers 16 um of its M9 strap, so each site feeds five points
along the strap, 4 um apart, at y = 25, 75, 125 and 175 um on every strap
of its rail.

Clocking
--------

``clk`` enters at the southwest pin, about 370 um of routing from the far
corner. The tree is a spine on M6 and M7: a root beside the pin, repeaters to
the middle of the taps, then a buffer for each half, one for each row and 12
taps, each at the middle of an equal share of the registers. Below each tap,
branch buffers each take up to 200 nearby registers, and the tree builder
completes the leaves. Each clock gate is copied into every region that it
reaches, right below the tap. The memory clock pins are taken off the tree
while it is built, and then each one hangs on the nearest branch net through
a BUFx16f beside the pin, one level above the leaves, because a memory clock
pin loads its buffer more than a leaf's registers do.

Every buffer, inverter and clock gate of the tree is SLVT, about 15 % faster
than LVT at SS. The tree builder balances the tree in LVT, because it takes no
cell that the placement bars, and the tree is swapped to SLVT afterwards. It
holds about 1,000 of the macro's 140,000 cells, well inside the 25 % that SLVT
may take.

The trunk routes with a rule of 0.16 um wires on M6 and M7 (0.12 um on M4 and
M5) and 0.072 um spacing, widths that the layers' width tables hold. At this
width M6 has about 2.4 ohm/um and 0.25 fF/um, a quarter of the resistance of
a minimum wire. For the CKINVDCx20 repeater at SS (about 250 ohm of drive,
12 fF of input and 6 ps of its own delay) the delay of a repeated line is
least with repeaters about 170 um apart, against about 90 um on a minimum
wire, so the trunk's repeaters stand at most 170 um apart.

Insertion is budgeted at SS, late edge, from the ``clk`` pin:

==============================  ======  ===========================================
segment                         budget  content
==============================  ======  ===========================================
pin to taps                     170 ps  root, repeaters, middle, half, row and tap
                                        inverters, 6 or 7 stages
taps to register leaves         150 ps  tap, branch buffer or clock gate copy, and
                                        two levels of the builder's buffers
pin to memory clock pins        320 ps  pin to a branch net, then the memory's
                                        buffer
whole tree                      350 ps  the specification's limit, 30 ps above
                                        the sum of the first two
==============================  ======  ===========================================

The clock tree stage prints each segment against its budget on the placed
layout with estimated wires. The figure held against the limit is measured
on the final layout with its extracted wires (see Insertion and skew). Skew, over registers and
memory clock pins together, stays within 80 ps.

Core registers use synchronous reset from the reset synchronizer, because no
ASAP7 scan flip-flop has an asynchronous one. The reset synchronizers are the
only registers outside the scan chains. Each clock gate is an ``ICGx*`` cell
with its test enable on ``scan_en``.

Insertion and skew
~~~~~~~~~~~~~~~~~~

You measure insertion and skew with the clock check (``make clock-skew``) on
the final layout. The check times the layout with propagated clocks under the
functional constraints and takes, at every sink, the late arrival of the
rising ``clk`` edge:

===========  =============================================================
item         what the check takes
===========  =============================================================
from         the ``clk`` pin
to           every flip-flop clock pin and memory clock pin on ``clk``,
             with clock gates left out
corner       SS, with the slow Liberty of the flow settings and the
             memories' own Liberty
parasitics   the flow's extraction of the final layout, the SPEF written
             beside its DEF, not the sign-off's extraction
derate       the constraints' 5 % late derate on cells and nets
port driver  the constraints' BUFx4 on ``clk`` from an ideal edge, whose
             transition at the pin is kept and whose delay is not counted
latency      no source latency and no reconvergence credit
===========  =============================================================

Insertion is the latest of these arrivals less the arrival at the pin, and
it must not exceed 350 ps. Skew is the latest less the earliest. The driving
cell stands for the chip's tree, so its transition is kept, but its delay
lies ahead of the pin, which is where the insertion limit starts. The check
fails, rather than read low, when the parasitics leave out a net of the
clock tree.

Note that the sign-off's ``clocks`` figures are not this quantity. The
sign-off takes the mean of the early and late arrival at each register on
its own extraction, and its early arrival loads each cell input with the
low end of the input's capacitance range in the Liberty. It therefore reads
lower than the clock check at the same register (record of runs A1 to A4),
so hold only the clock check against the 350 ps limit.

Unit interfaces
---------------

Core registers are reset by ``rst`` (active high, synchronous, from the reset
synchronizer). The units below exchange these signals. All are on ``clk``.

Lanes and merge SATD
~~~~~~~~~~~~~~~~~~~~

``pred_lane`` and ``merge_satd`` take one block a cycle and have equal, fixed
latencies, set in ``rdo_pkg`` as ``TAP_LATENCY`` (input to the prediction and
residual tap) and ``SATD_LATENCY`` (input of a pass's last block to its SATD
total).

=====================  =====  ==================================================
signal                 dir    meaning
=====================  =====  ==================================================
``in_valid``           in     a block for this unit
``in_depth[1:0]``      in     depth of the block's node, selects the accumulator
``in_first``           in     first block of a pass: the accumulator restarts
``in_last``            in     last block of a pass: the total is given out
``in_final``           in     final-pass block: tap only, no accumulation
``in_mode[5:0]``       in     lane only: the candidate's mode
``in_log2n[2:0]``      in     lane only: PB size, 3 to 5
``in_bx[2:0]``         in     lane only: block column inside the PB
``in_by[2:0]``         in     lane only: block row inside the PB
``in_line[1031:0]``    in     lane only: L[0..128], L[i] at ``[8*i +: 8]``
``in_filt[1031:0]``    in     lane only: F[0..128]
``in_dc[7:0]``         in     lane only: the PB's dc value
``in_merge[127:0]``    in     merge only: the merge prediction of the block
``in_orig[127:0]``     in     original samples of the block
``tap_valid``          out    ``TAP_LATENCY`` after a final-pass block
``tap_pred[127:0]``    out    prediction of that block
``tap_res[143:0]``     out    residual of that block, 9 bits a sample
``sat_valid``          out    ``SATD_LATENCY`` after a pass's last block
``sat_depth[1:0]``     out    depth of that pass
``sat_value[22:0]``    out    SATD of the node for that pass
=====================  =====  ==================================================

Cost and decision
~~~~~~~~~~~~~~~~~

``cost_decide`` takes the SATD totals of a pass together with the node's name,
which the sequencer delays to arrive in the same cycle.

=========================  =====  ==============================================
signal                     dir    meaning
=========================  =====  ==============================================
``ctu_start``              in     a CTU's search starts: state is cleared
``ctu_x[7:0]``, ``ctu_y``  in     the CTU, for the records
``cfg_*``                  in     the configuration copied at CTU start
``pass_valid``             in     a candidate pass ended; totals below valid
``pass_depth[1:0]``        in
``pass_node[5:0]``         in     node index within the depth
``pass_num[2:0]``          in     0 to P - 1
``pass_final``             in     the node's last candidate pass
``pass_merge_index[2:0]``  in     the node's merge index
``lane_satd``              in     ``LANES`` x 23 bits, lane i at ``[23*i +: 23]``
``merge_satd[22:0]``       in     valid with pass 0
``skip_valid``             out    after pass 0 of a node at depth 0 to 2
``skip_depth``, ``_node``  out
``skip``                   out    the nodes below are pruned
``leaf_valid``             out    after the last pass: the leaf winner
``leaf_depth``, ``_node``  out
``leaf_merge``             out    the merge candidate won
``leaf_mode[5:0]``         out    the winning intra mode
``ctu_decided``            out    the depth-0 node is decided
``decided_depth[127:0]``   out    decided depth of each 8x8 area, area
                                  ``8*ay + ax`` at ``[2*(8*ay + ax) +: 2]``,
                                  valid from ``ctu_decided`` to the next
                                  ``ctu_start``
``records_done``           out    every record of the CTU has been sent
``node_*``                 out    the port of ``u_nodes``
``dec_data[63:0]``         out    decision records, with ``dec_valid`` and
                                  ``dec_ready``
=========================  =====  ==============================================

Verification
------------

The testbench stands in for the partner with a fixed function of each word:
reconstructed sample = ``clip(pred + ((res >>> 2) << 2))``, clipped to 0 to
255, with an arithmetic shift. The reference model applies the same function,
so every reconstruction, neighbor, decision and line of a test is predicted
exactly. The test inputs and expected outputs are written by
``model/gen_cases.py`` into ``tests/cases/``.
