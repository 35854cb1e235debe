Tempest-RDO interface
=====================

This document gives what you see at the pins and registers of ``tempest_rdo``,
fully enough to verify the macro from. The search rules that decide the
values are in the specification.

Ports
-----

Every data port is registered inside the macro, so no path runs from one port
to another. All stream ports are on ``clk``. "Southwest" means the west edge at
its south end, below the west stream pins.

========================  =====  ===========  ==========================================
port                      dir    edge         use
========================  =====  ===========  ==========================================
``clk``                   in     southwest    core clock, 1.0625 GHz
``rst_n``                 in     southwest    core reset, active low, asynchronous
``pclk``                  in     southwest    APB clock, 200 MHz, asynchronous to ``clk``
``presetn``               in     southwest    APB reset, active low, asynchronous
``orig_data[127:0]``      in     west         original samples, one 4x4 block a word
``orig_valid``            in     west
``orig_ready``            out    west
``orig_ctu_x[7:0]``       in     west         CTU column of the word's CTU
``orig_ctu_y[7:0]``       in     west         CTU row of the word's CTU
``orig_qp[5:0]``          in     west         QP of the word's CTU, 0 to 51
``merge_data[127:0]``     in     west         merge prediction, one 4x4 block a word
``merge_valid``           in     west
``merge_ready``           out    west
``merge_index[2:0]``      in     west         merge index of the word's node
``pred_data[271:0]``      out    east         prediction and residual of one 4x4 block
``pred_valid``            out    east
``pred_ready``            in     east
``pred_depth[1:0]``       out    east         depth of the word's PB
``pred_x[3:0]``           out    east         block column of the word in the CTU
``pred_y[3:0]``           out    east         block row of the word in the CTU
``pred_last``             out    east         last word of the PB
``recon_data[127:0]``     in     east         reconstructed samples, one 4x4 block a word
``recon_valid``           in     east
``recon_ready``           out    east
``decision_data[63:0]``   out    east         decision records
``decision_valid``        out    east
``decision_ready``        in     east
``above_in_data[63:0]``   in     north        bottom line of the row above, 8 samples a word
``above_in_valid``        in     north
``above_in_ready``        out    north
``above_out_data[63:0]``  out    south        bottom line of this instance's CTUs
``above_out_valid``       out    south
``above_out_ready``       in     south
``apb_psel``              in     southwest    APB4 slave on ``pclk``
``apb_penable``           in     southwest
``apb_pwrite``            in     southwest
``apb_paddr[11:0]``       in     southwest    byte address; bits 1:0 are ignored
``apb_pwdata[31:0]``      in     southwest
``apb_pstrb[3:0]``        in     southwest
``apb_pprot[2:0]``        in     southwest    ignored
``apb_prdata[31:0]``      out    southwest
``apb_pready``            out    southwest
``apb_pslverr``           out    southwest
``scan_en``               in     southwest    scan shift enable, 0 in functional mode
``scan_in[7:0]``          in     southwest    scan chain inputs
``scan_out[7:0]``         out    southwest    scan chain outputs
========================  =====  ===========  ==========================================

Streams
-------

A word moves on a stream at a rising edge of ``clk`` where valid and ready are
both high. A sender that raises valid holds it, with its data and sideband,
until the word moves. The macro keeps this rule on its outputs, and it may
lower ready at any time.

Original samples
~~~~~~~~~~~~~~~~

A CTU is 256 words, block (bx, by) of the CTU in word ``16*by + bx`` (raster
order). ``orig_ctu_x``, ``orig_ctu_y`` and ``orig_qp`` are held for all 256 words
of a CTU, and the macro takes them with the first word. CTUs arrive in the
order in which the instance codes them, along its CTU rows. While one CTU is
searched the next is loaded, so ``orig_ready`` stays high for a whole CTU ahead.
A CTU on the picture's right or bottom edge is sent whole as well. Its
samples beyond the edge (see ``PIC_LAST``) may hold any value, typically the
encoder's padding. They are searched and sent east like the others. They can
move costs near the edge, but every node that crosses the edge is split and
no node beyond it gets a record, as the specification's section Picture edges
says.

Merge prediction
~~~~~~~~~~~~~~~~

Each CTU has 1,024 merge words, the merge prediction of every node, pruned ones
too. Nodes come in pre-order: the depth-0 node, then the subtrees of its four
children in Z-order, each node before its children. The words of a node are its
blocks in raster order within the node. ``merge_index`` is held for all words of
a node. The merge words of a CTU follow its original samples' order of CTUs.

The macro parks merge words in its reconstruction memories, so it takes a CTU's
words only where the previous CTU no longer reads them. It may take the first
448 words of a CTU (depth 0 and the subtree of node 0 of depth 1) while the
previous CTU is still searched, but never before the partner has returned the
previous CTU's last word of depth 0. It then holds the stream at word 448 until
it has read the previous CTU's line. When it has not taken them early, it takes
the first word once the previous CTU's first line read has been issued, which
waits until the line before it has been passed to the south output. A sender
must be able to hold a CTU's stream at any word, and every cycle that the
stream holds back a word that the macro would take adds to the CTU's time.

Prediction and residual
~~~~~~~~~~~~~~~~~~~~~~~

Each PB that the search reconstructs is sent once, in its final pass, as
``N*N/16`` words in raster order of its blocks, with ``pred_last`` on its last
word (at depth 0, the last word of each transform block). The word carries 16
predicted samples in ``pred_data[127:0]`` (sample
(x, y) at ``[8*(4*y + x) +: 8]``) and 16 residuals, ``orig - pred`` as 9-bit two's
complement, in ``pred_data[271:128]`` (sample (x, y) at
``[128 + 9*(4*y + x) +: 9]``). ``pred_depth``, ``pred_x`` and ``pred_y`` name the
block.

PBs of one depth come in Z-order, and the four transform blocks of depth 0 in
their order. The order between depths is free: a testbench must accept any
interleaving of whole PBs of different depths, and never two PBs mixed word by
word. Pruned nodes are not sent. Every PB of one CTU is sent before any PB of
the next.

Reconstruction
~~~~~~~~~~~~~~

For each PB sent east, the partner returns its ``N*N/16`` reconstructed words in
the same order, PBs in the order sent. It may start a PB's return at any time
after it has taken that PB's last word. The macro keeps ``recon_ready`` high
unless it is in reset.

Decision records
~~~~~~~~~~~~~~~~

Each CTU's decided tree is sent in pre-order, one 64-bit record a node that the
decided tree visits, after the CTU's decision. A node that lies wholly outside
the picture gets no record, so a CTU on the picture's right or bottom edge
sends fewer. Records of one CTU precede any of the next. While
``decision_ready`` is high, a CTU's records leave one a cycle, with no gap.

===========  ===============  ==============================================
bits         field            meaning
===========  ===============  ==============================================
23:0         ``cost``         J_final of the node
29:24        ``mode``         intra mode of the leaf winner, 0 when merge wins
32:30        ``merge_index``  the node's merge index
33           ``merge``        the leaf winner is the merge candidate
34           ``split``        the node is split
35           ``skip``         early skip pruned the nodes below
37:36        ``depth``        the node's depth
40:38        ``x``            node column in 8x8 units
43:41        ``y``            node row in 8x8 units
44           ``last``         last record of the CTU
52:45        ``ctu_x``        the CTU's column
60:53        ``ctu_y``        the CTU's row
63:61        zero
===========  ===============  ==============================================

For a split node, ``mode``, ``merge_index`` and ``merge`` describe its leaf
winner, which was not chosen.

Above line
~~~~~~~~~~

After each CTU's decision, its bottom row leaves on ``above_out`` as 8 words;
word w holds samples x = 8w to 8w + 7, sample x in bits ``[8*(x - 8w) +: 8]``.
Every CTU sends its line, whatever its row.

``above_in`` carries the same lines from the instance above (or, for the top
instance of the column, from the SoC's line store). For every CTU row r > 0
that this instance codes, it takes exactly ``PIC_WIDTH`` lines of row r - 1, in
CTU-column order. A CTU at (x, r) with r > 0 starts once lines x and, when
``x + 1 < PIC_WIDTH``, x + 1 of row r - 1 are in. Sample 63 of line x - 1 is kept
as the above-left corner. The macro holds three lines and the corner, so
``above_in_ready`` is low while three lines are held. Rows r = 0 take no lines.

Registers
---------

The registers are 32 bits wide, on ``clk``, and reached through the APB bridge.
Fields not listed read 0 and ignore writes. ``apb_pstrb`` selects the bytes
written.

========  ================  ====  ===========  ==========================================
offset    register          type  reset        fields
========  ================  ====  ===========  ==========================================
0x000     ``ID``            RO    0x5244_4F01  identification
0x004     ``CTRL``          RW    0x0000_0004  0 ``ENABLE``, 1 ``EARLY_SKIP``,
                                               2 ``STRONG_SMOOTHING``
0x008     ``STATUS``        RO    0            0 ``BUSY`` (a CTU is in progress),
                                               31:16 ``CTU_COUNT`` (CTUs decided
                                               since reset, wrapping)
0x00C     ``PIC_SIZE``      RW    0x0001_0001  7:0 ``PIC_WIDTH`` and 23:16
                                               ``PIC_HEIGHT`` in CTUs
0x010     ``NUM_MODES``     RW    8            3:0, 1 to 8
0x014     ``MERGE_RATE``    RW    0            9:0, eighth-bits
0x018     ``SPLIT_RATE``    RW    0            9:0, eighth-bits
0x01C     ``SKIP_SCALE``    RW    0            15:0, Q8
0x020     ``MODE0``         RW    see below    5:0 ``MODE``, 25:16 ``RATE`` (eighth-bits)
...       ``MODE1..7``
0x040     ``PIC_LAST``      RW    0x0007_0007  2:0 ``LAST_WIDTH`` and 18:16
                                               ``LAST_HEIGHT``, the last CTU
                                               column's width and last row's
                                               height in 8-sample units, less
                                               one
0x100     ``LAMBDA0``       RW    0            15:0, Q8, for QP 0
...       ``LAMBDA1..51``                      at 0x100 + 4*qp
========  ================  ====  ===========  ==========================================

``MODE0`` to ``MODE7`` reset to modes 0, 1, 26, 10, 2, 34, 6 and 30 with rate 0.

``STATUS.BUSY`` is 1 from a CTU's start until the CTU ends, once every PB sent
east has come back, the CTU is decided, its line has been read out and its own
1,024 merge words are in. Its records can still be leaving then.

Change ``PIC_WIDTH`` only between pictures, while the engine is idle or after
the previous picture's last CTU has started, because every row takes exactly
``PIC_WIDTH`` lines.

An access gets ``apb_pslverr`` and changes nothing when it:

* names an offset not in the table;
* writes ``ID`` or ``STATUS``;
* writes a ``MODE`` field (bits 5:0) outside 0 to 10 and 26 to 34, or a
  ``NUM_MODES`` field (bits 3:0) outside 1 to 8;
* arrives while the core reset is seen in the ``pclk`` domain (see Resets).

Read data is 0 with ``apb_pslverr``. ``apb_prdata`` and ``apb_pslverr`` change
only at the ``pclk`` edge that raises ``apb_pready``, or at a ``pclk`` edge while
the APB reset is seen in the ``pclk`` domain, which lasts from ``presetn``
falling to the second rising edge after it rises. There they clear to 0, so
after a short ``presetn`` pulse, or one while ``pclk`` is stopped, they can
clear at an edge where the pin is already high. They hold their value between
accesses.

Configuration and the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine copies what it uses (``CTRL``, ``PIC_SIZE``, ``PIC_LAST``, the shortlist, the rates,
``SKIP_SCALE`` and the lambda of the CTU's QP) when a CTU's search starts. A
CTU's search starts once ``CTRL.ENABLE`` is 1, the CTU before it has ended and
sent its last record, its 256 original words are in and, in rows after the
first, its above lines x and x + 1 are held (line x alone in the last column).
A write completed before then applies to that CTU, and a write still in flight
then may or may not. A write during a search therefore takes effect at the
next CTU, and two writes to one register take effect in the order of the APB.

``CTRL.ENABLE`` at 0 lets the current CTU finish and starts no other. The
original stream still fills every free half of the original memory (both
halves after a reset, two CTUs), and the merge stream takes the 1,024 words of
the next CTU to be searched.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in each domain that uses it, two rising edges of that domain's
clock after the pin rises.

* ``rst_n`` alone clears the engine, the streams' state and the configuration,
  and leaves the APB side running. A CTU in progress is dropped, the held
  left column and above lines are cleared, and every stream starts again at
  the start of a CTU row after the release, with the above lines of that row
  sent again, so the senders and the partner must be reset with the core. In
  a column, a core reset of any instance needs the whole column
  restarted with it from the start of the picture: every instance, the line
  store, the partners and the receivers of the records. The configuration
  must be written again before ``CTRL.ENABLE`` is set.
* The ``pclk`` domain sees the core reset from the first rising ``pclk`` edge
  after ``rst_n`` falls (the second, when the fall comes just before the
  first) until the second rising edge after it rises, so a pulse shorter than
  a ``pclk`` period, or one while ``pclk`` is stopped, is seen for one cycle.
  While it is seen, every APB access completes at once with ``apb_pslverr``.
  An access that is already waiting when it becomes seen completes the same
  way at the next edge, one wait state later. This is the case of the first
  access after such a short pulse.
* ``presetn`` alone clears the APB bridge and leaves the core running with its
  configuration. An access may start at the first ``pclk`` edge after
  ``presetn`` rises. ``apb_pready`` stays low until the APB reset is released
  in the ``pclk`` domain, and the access then completes normally.
* Once ``rst_n`` falls, every ``*_ready`` and ``*_valid`` output of the streams
  goes low, even with the clock stopped. A word can still move at the first
  rising ``clk`` edge after ``rst_n`` falls, and none moves from the second
  edge on while the reset is held. The first word can move at the first
  rising edge after the release completes.
* An APB access in flight when either reset asserts may or may not take
  effect. No access is replayed or invented by a reset of either side.

Where requests meet
-------------------

=========================================  ================================================
case                                       outcome
=========================================  ================================================
APB write to a register the engine uses    takes effect at the next CTU start
APB read of ``STATUS`` during a search     the value when the access reaches ``clk``
two APB accesses                           in APB order; the bridge takes one at a time
reconstruction write against a neighbor    the write wins; the neighbor comes from the
read of the same memory                    bypass capture, and results are those of the
                                           specification whatever the timing
reconstruction write against a merge       the write wins; the merge word waits
stream write
merge read against a merge stream write    the read wins; a read for a candidate block of
of the same memory                         depths 0 to 2 is not issued while a merge word
                                           waits for that memory
line read against a merge stream write     the line read wins; the merge word waits,
                                           line reads never pause once started, and
                                           areas of depth 0 come from the line buffer
next CTU's merge words against the         words 0 to 447 are parked only after depth 0's
previous CTU's reads                       last reconstruction is written and every node
                                           of depths 1 to 3 that reads a neighbor in their
                                           regions has started or been pruned; the rest
                                           wait for the line reads
lane read against a neighbor read of an    the neighbor read wins; the lanes take a block
original memory                            of another depth or wait a cycle
decision records against node writes of    records of a CTU are all sent before the next
the next CTU                               CTU writes a record
=========================================  ================================================

None of these orders can be seen at the pins except as timing.
