Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was fixed before the specification was written. The last column
names the test or run that covers the finding, or says that none does yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An odd number of APB accesses leaves the request, seen and acknowledge
       toggles at 1. A core reset alone clears seen and acknowledge, and the
       core then sees the old request again and repeats the held write into
       the cleared configuration. An APB reset alone clears the request
       toggle, which the running core takes as a new access. An access just
       after the core reset can complete with stale read data.
     - serious
     - Each reset is synchronized into the other domain, and the handshake
       state of both sides is cleared while either reset is asserted. While
       the core reset is seen on the APB side, every access completes at once
       with ``apb_pslverr``. An access in flight at a reset may or may not
       take effect (interface document, Resets).
     - testbench runs ``rst_core`` and ``rst_apb``; unit bench of the APB
       bridge
   * - R2
     - A ready output held in a synchronously reset register still reads 1 at
       the first edge after ``rst_n`` falls, so the sender retires a word that
       the macro drops. With the clock stopped in reset, the outputs keep
       their old values.
     - serious
     - Every stream ``*_ready`` and ``*_valid`` output is ANDed, after its
       register, with the asynchronously asserted reset of its domain.
     - testbench run ``rst_core`` (no word moves at the asserting edge or
       while the reset is held; a transfer in the first cycle after release)
   * - R3
     - After an early skip at depth 1, the depth-2 node to the right of the
       skipped node reads its left neighbors from depth 2's memory, which
       holds parked merge data or the previous CTU, and a sequencer that waits
       for the pruned depth-2 predecessor hangs.
     - serious
     - A skip-depth map for each 8x8 area sends neighbor reads over a pruned
       area to the skipped node's depth, and the next node is released by the
       skipped node's reconstruction. The model does the same.
     - test case ``skip`` (skips at depths 0, 1 and 2, every following node's
       prediction checked bit for bit)
   * - R4
     - Refreshing only the changed part of the neighbor line leaves the
       substituted below-left samples of a right sibling stale, so planar at
       8x8, which reads ``p[-1][N]`` in every sample, mismatches in about half
       of the right siblings.
     - serious
     - The turnaround substitutes and smooths the whole line of the depth.
     - every test case (right siblings at every depth, every mode); case
       ``edges`` for strong smoothing at 32x32
   * - R5
     - Where the decided tree mixes depths, the per-depth reconstruction is
       not the decoded picture, so the residual sent east and the lines passed
       on differ from what a decoder rebuilds.
     - serious
     - The specification states that this reconstruction is the search's
       estimate and that the SoC's encoding loop codes the decided tree again.
       A pass over the decided leaves would cost about 1,500 cycles a CTU.
     - integration notes; bit-exact check of the south-link words and of the
       left column (through the next CTU's predictions) in every case
   * - R6
     - A direct ring from the bottom instance to the top one holds only a few
       lines, so the column stalls near CTU 20 of the first row and
       deadlocks, and an open bottom link hangs the top instance at row 4.
     - serious
     - The bottom instance's south link feeds a row-long line store in the
       SoC, which drives the top instance's north link.
     - integration notes; testbench run ``stall`` (north link late and with
       gaps, south link with backpressure)
   * - R7
     - A 130 ps trunk to the middle leaves 180 ps for 183 um, several hundred
       clock gates and seven memory clock pins, about 440 ps in all with RVT.
     - serious
     - LVT clock buffers and gates, the tree built from the pin with clock
       wires on M5 and M6, and a trial tree on the first placement, with a
       spine if it exceeds 300 ps.
     - trial clock trees T1 and T2 in ``runs/`` (380 ps at the far corner,
       above 300 ps, so the spine); the spine of the clock tree stage is not
       yet recorded as a run
   * - R8
     - A depth-1 pass that holds the lanes for 64 cycles delays a depth-3
       successor by 48 cycles, and switching depths loses the window and the
       partial SATD. Placing such passes only between depth-3 nodes adds about
       1,080 cycles.
     - serious
     - Neighbor, bypass and window registers and SATD accumulators for each
       depth, so the lanes can switch depth at any block. The cycle-level
       schedule model gives ``ctu_cycles`` for the policy.
     - schedule model ``model/schedule.py``; testbench run ``workload``
       (``ctu_cycles`` 4,425, above the target of 4,096, listed as open)
   * - R9
     - Choosing the lane count by cell count alone adds lanes that never save
       a pass, or takes three lanes that need 4,096 cycles of lane work.
     - serious
     - Only four lanes with the merge SATD unit, or five lanes that each take
       the merge candidate, are weighed, taking the one nearer 50,000 cells.
     - first synthesis record in ``runs/`` (four lanes with the merge SATD
       unit)
   * - R10
     - With RVT scan flip-flops at SS the usable period is about 710 ps, not
       790 ps, so 650 ps stages leave 60 ps for 110 um hops.
     - minor
     - Stages of about 600 ps of logic, and the long hops as plain register
       stages.
     - placed timing in ``runs/`` (run C1, WNS +1.8 ps at SS)
   * - R11
     - The kit's model of ``fakeram_256x128`` ORs each write into the old word,
       so an overwrite reads the OR of the old and new data.
     - minor
     - The project's own models of both memories, named as the macros' models.
     - every testbench run (the reconstruction memories are overwritten each
       CTU)
   * - R12
     - With six 84 um memories in one row, three reconstruction memories would
       face a neighbor's back across a blocked 10 um channel.
     - minor
     - Mirrored pairs whose pin edges share a 20 um channel without blockage.
     - floorplan check in CI

Second review
-------------

A second reading of the plan against the requirements found the cases below.
Each has a directed test, an assertion or a check, run on the design as it
stood. The outcome column says whether the design was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - outcome
     - fix or reason
     - covered by
   * - S1
     - Four instances abut north to south. Scan, clock, reset and APB pins
       on the south edge touch the north edge of the instance below, which
       leaves no channel, so the chip cannot reach them on three instances
       of four.
     - fixed
     - The clock, reset, APB and scan pins stand on the west edge at its
       south end. The south edge holds only the ``above_out_*`` pins.
     - floorplan check in CI (pin sides), and its failing-input test
   * - S2
     - The last CTU row of an 8K picture is 32 lines high. Costing all 85
       nodes by cost alone can send an unsplit 64x64 record that crosses
       the picture edge, which HEVC cannot code, and the costs of nodes
       outside the picture distort the others.
     - fixed
     - ``PIC_LAST`` gives the valid size of the last CTU column and row.
       Crossing nodes are always split and never skipped, outside nodes are
       leaves with no cost and no record, and samples outside the picture
       are unavailable (specification, Picture edges).
     - test case ``border`` (crossing and outside nodes at every depth,
       noise beyond the edges); model tests of each rule
   * - S3
     - After an odd number of APB accesses the request toggle is 1. A core
       reset of two cycles just after a ``pclk`` edge, or any core reset
       with ``pclk`` stopped, clears the core side first, and the core then
       takes the stale toggle as a new request and repeats the last write.
     - already handled
     - The toggles rest at 1 after a clear, and the core side acts on a
       toggle only after it has seen a 1 cross from the ``pclk`` side since
       its own clear, so a stale toggle is never taken for a request.
     - testbench runs of short core and APB resets, with ``pclk`` running
       and stopped
   * - S4
     - A depth-3 PB interrupts a 32x32 final pass on ``pred_*``. Returns
       ordered by first word and by last word then differ, and
       ``recon_*`` carries no block identifier, so a partner may write one
       block's samples as another's.
     - already handled
     - PBs are never mixed word by word on ``pred_*``, and the partner
       returns them in the order sent (interface document, Prediction and
       residual).
     - testbench assertion on every run: a PB's words are contiguous, in
       raster order, and returns follow the order sent
   * - S5
     - Smoothing depends on mode and size, so in one pass planar and mode 34
       need the filtered line while DC and mode 10 need the plain one. A
       single smoothed window per depth predicts two lanes from wrong
       samples.
     - already handled
     - The reference builder keeps both lines of each depth's window, and
       each lane selects by its mode and the PB size.
     - test case ``smoothing`` (planar, DC, modes 10 and 34 in one pass at
       every size); model test of the smoothing rule
   * - S6
     - Each CTU returns eight 64-word PBs on the one return port, which the
       depth-3 chain also needs. The budget of about 58 cycles a depth-3
       node leaves the port free for too short a time, so each large return
       delays the chain.
     - still open
     - The cycle budget counts the return port. A release-first sequencer
       with final passes timed to the depth-3 returns brings the workload
       from 4,587 to 4,425 cycles, still over 4,096 (open item in
       ``signoff/pending``).
     - testbench run ``workload`` (``ctu_cycles``); schedule model
