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
