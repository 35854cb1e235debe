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

Review of the sequencing change for the cycle target
----------------------------------------------------

This review covers attempt 2 of the specification (Cycle budget, Sequencing
and Memory ports), the interface document's rule for when the next CTU's
merge words are taken and its two new rows in Where requests meet, and
attempt 3, which the Cycle budget gives as modelled only. It was read
against the requirements before any RTL for it exists, so no testbench run
covers it yet. What was run is ``make test-model`` (60 tests, 45 of the
reference model and 15 of the schedule model, all passing), the schedule
model on every case that it accepts (every case but ``skip`` and ``border``,
which have early skip on), and the schedule model with single policy fields
changed. One variant, the attempt 3 arm that waits for depth 0's last
reconstruction, needed a changed rule in a copy of the model that is not in
the repository. No synthesis was run.

Attempt 2 must not be built as written. It breaks the 5-cycle turnaround of
the depth-0 transform blocks, it lets the next CTU's merge words overwrite
line words that have not been read while the south link is held, and it
misses the target in the model (4,118 cycles on the workload, 4,146 on the
worst order of record counts). Its other parts are sound. Attempt 3 is the
route to the target, built together with those parts and with the changes
listed below. With them the model gives at most 3,954 cycles on every no-skip
case and record order tried. That margin of 142 cycles is smaller than the
314 cycles by which the earlier model missed the RTL, so the target is met
only when the testbench measures it on the new RTL.

The schedule model's ``ctu_cycles`` for each policy is given below. The
column of alternating records is a case made up in the model (six CTUs of
row 1 of a picture 6 CTUs wide, 8 modes, 1 and 85 records in turn, in both
orders, line words from depth 0 in the 1-record CTUs and from depth 3 in the
others), and the table gives the worse of the two orders. No policy below
shows a hazard in the model's check.

=====================================================  ========  =========  ===========
policy                                                 workload  sustained  1 and 85
                                                                            records
=====================================================  ========  =========  ===========
present sequencing (as in the RTL of run W5)           4,425     4,377      4,509
attempt 2 as written                                   4,118     4,090      4,146
attempt 2, transform blocks keep their turnaround      4,230     4,202      4,258
attempts 2 and 3 as written                            3,909     3,981      4,130
attempts 2 and 3, transform blocks keep their          3,882     3,927      3,983
turnaround
the same, armed after depth 0's last reconstruction    3,926     3,898      3,954
is written
=====================================================  ========  =========  ===========

The turnaround rows are the committed model with ``root_windowed`` off. The
last row also needs the changed arm rule.

.. list-table::
   :header-rows: 1
   :widths: 4 20 34 26 16

   * - id
     - case
     - finding
     - outcome or required change
     - covered by
   * - C1
     - Attempt 2 on the workload, transform block 1 after the return of
       block 0.
     - The final passes of transform blocks take the window of depth 1 and
       lose the first-block priority of a PB whose neighbors have just
       become final. In the model each of the 15 transform-block
       successors of the workload is picked 26 to 48 cycles after its
       predecessor's last word is captured, against 0 with the present
       sequencing. It reaches the lanes 31 to 53 cycles after that word,
       where the requirements allow 5, and the turnaround check counts
       depth 0. The claim that attempt 2 keeps the turnaround is wrong.
     - Blocking. Transform blocks 1 to 3 keep the first-block priority.
       Only depth-1 final passes take the window of at most 1 cycle.
       Attempt 2 then gives 4,230 cycles.
     - turnaround check on the new RTL (15 of 420 successors would fail);
       missing a schedule-model test of every successor for every policy
   * - C2
     - Attempt 2, a CTU whose root is unsplit (CTU 3 of the workload), with
       the instance below holding ``above_out_ready`` low so that the
       previous CTU's line is still in the south buffer at this CTU's end.
     - The line reads wait until the south buffer has sent the previous
       line, but the next CTU's merge stream is armed when the CTU enters
       its line phase. In the model the next CTU's word 15 is parked at
       address 15 of ``u_recon0`` 46 cycles after the line read of that
       address, and later right-column words follow. A longer wait reads
       the next CTU's merge words as the right column and bottom row, so
       the next CTU's left column and the south line are wrong. A lagging row below holds the link in normal
       operation, and so does the SoC's line store. The proof in Memory
       ports and the model both leave the wait out.
     - Blocking. Arm the stream in the cycle of the first line read, after
       the wait, and state that line reads never pause once started. The
       interface sentence then reads "once the previous CTU's first line
       read has been issued". The wait at the CTU end for 1,024 parked
       words must count the CTU's own words, which the arm clears.
     - missing a testbench run that holds the south link across the end of
       a root-unsplit CTU for 300 cycles (the ``stall`` run never leaves a
       line in the south buffer that long), and the wait in the model's
       hazard check
   * - C3
     - No early skip, a CTU of 1 record followed by one of 85, alternating.
     - With early skip off the search does not depend on the samples, and
       ``ctu_cycles`` is the period plus the difference of the record
       tails. The workload has 57 records after 1, the worst is 85 after 1.
       That order gives 4,146 cycles for attempt 2 and 4,130 for attempts
       2 and 3 as written, whose period alternates between 3,746 and 4,046.
       The ``sustained`` case differs from the workload only in its record
       counts, so it does not check the windows independently.
     - Must change. The Cycle budget gives the figure for the worst order
       of records. A case with a 1-record CTU followed by an 85-record one
       is added, and its testbench run counts beside ``workload`` for the
       target.
     - missing (the case and its model test)
   * - C4
     - Attempt 3, the partner returning transform block 3 more than about
       180 cycles after taking its last word, or holding ``pred_ready`` low
       as long.
     - The arm waits only for depth 0's last final pass to be sent. The
       return of block 3 then writes its region of ``u_recon0`` after the
       next CTU's merge words were parked there, and the
       reconstruction write always wins. In the model the margin is 178
       cycles. The interface lets the partner start a return at any time.
     - Blocking for attempt 3. Arm only once depth 0's last reconstruction
       has been written. This costs at most 44 cycles in the model and
       brings the worst order of records from 3,983 to 3,954.
     - ``stall`` run on the new RTL, at random; missing a directed run that
       delays block 3's return by 300 cycles, and a slow partner in the
       model's hazard check
   * - C5
     - Attempt 3 with early skip on, depth-1 node 3 or depth-2 node 12
       pruned, or the root skipped.
     - The arm waits for node 3 of depth 1, node 12 of depth 2 and node 48
       of depth 3 to start, and a pruned node never starts. The plan does
       not say what then happens. The model arms at the CTU end instead,
       but it never runs early skip.
     - Must change. A pruned node counts as started, and without an early
       arm the stream is armed as in attempt 2.
     - testbench case ``skip`` on the new RTL; the model refuses the case
       (missing)
   * - C6
     - Early skip on, a depth-3 node waiting for the reconstruction of a
       skipped depth-1 node.
     - Holds. The window counter saturates at 63 and is 63 at CTU start in
       the RTL and the model, so the third row of the window table opens
       once the east port is idle, the skipped node's final pass starts and
       depth 3 resumes. The specification gives neither the saturation nor
       the start value. Neither no-skip case reaches that row: the model's
       figures do not move when 48 is changed to 40 or 56.
     - Specify the counter (6 bits, saturating at 63, 63 at CTU start) and
       say that the row is checked only by the testbench.
     - testbench case ``skip`` and the ``stall`` run on the new RTL
   * - C7
     - A depth-1 final pass reading ``u_recon1`` for 64 cycles while the
       head of the parking queue waits for ``u_recon1``.
     - Holds. The merge stream stalls for at most the length of the pass,
       a read that wins is always of a word already parked, and the hold on
       candidate reads of depths 0 to 2 keeps their long runs from starving
       the stream. No depth can wait on itself. In the model the rule saves
       78 cycles on the workload.
     - No change.
     - model hazard check (``test_policy_figures``); ``workload`` and
       ``stall`` runs on the new RTL
   * - C8
     - End-of-CTU line reads against parking of the next CTU's words,
       attempt 2, south link ready.
     - Holds. Line reads win the port, and in the model no line word is
       parked over sooner than 46 cycles after it is read.
     - No change beyond C2.
     - ``test_hazard_check_sees_overwritten_lines`` (the check fails the
       opposite order)
   * - C9
     - One record a cycle, with ``decision_ready`` low for a cycle in a
       burst, or a node write in the cycle of a record read.
     - The walk reads ``u_nodes`` every cycle and its data arrives a cycle
       later, so two records can be in flight when ``decision_ready``
       falls. The plan says neither where they wait nor what the walk does
       when a node write takes the port. Gating the memory enable with
       ``decision_ready`` would put a pin with 425 ps of input delay in
       front of the node memory.
     - Must change. Specify a two-entry buffer ahead of the decision output
       register, so that ``decision_ready`` only enables registers, a walk
       that holds while a node write has the port, and an assertion that
       each record's split bit matches the walk's choice from the decided
       depths.
     - ``normal`` and ``stall`` runs (records compared bit for bit, held
       words checked); the assertion is missing
   * - C10
     - Order at the east port and bit-exact results.
     - Holds. PBs stay whole and in Z-order within a depth, one final pass
       is open at a time, and every PB of a CTU is sent before the next CTU
       starts. No rule changes a value, so results stay bit-exact once C2
       and C4 are fixed.
     - No change.
     - testbench assertion on every run (S4) and the bit-exact checks of
       every case
   * - C11
     - Turnaround of depths 1 to 3.
     - Holds. Under every policy the model picks each successor of depths 1
       to 3 in the cycle in which its predecessor's last word is captured,
       as the present sequencing does.
     - No change.
     - turnaround check on the new RTL; model test missing (as C1)
   * - C12
     - Core reset in the line phase with the next CTU's stream armed, or in
       a burst of records.
     - Holds. The new state (the arm, the record buffer, the window counter,
       attempt 3's hold at word 448) is cleared by ``rst``, the line buffer
       holds data only, and the streams restart at a CTU row as the
       interface says.
     - No change.
     - ``rst_core`` and ``rst_short`` runs on the new RTL
   * - C13
     - Pictures that are not a whole number of CTUs, and the last CTU of a
       row or picture.
     - Holds. With early skip off the search is the same at an edge, edge
       CTUs send fewer records, and the record walk must pass over outside
       nodes as it does now. The arm does not depend on the CTU's position.
       The model refuses ``border``, which has early skip on.
     - No change.
     - case ``border`` on the new RTL (records and lines at the edges)
   * - C14
     - A merge stream with gaps, a slower partner, or an entropy coder that
       takes fewer than one record a cycle.
     - The figures assume a merge word every cycle from the arm, returns 16
       cycles after a PB's last word with ``pred_ready`` high, one record a
       cycle taken and the south link ready. Depth 3 cannot start before
       336 merge words are parked, so a gap in that stretch adds to the
       period. Attempt 3 also takes up to 448 words of the next CTU while a
       CTU is searched.
     - Must change. The integration notes give these conditions with the
       figure, and the interface document says when attempt 3 takes and
       holds the next CTU's words.
     - missing (the ``workload`` run has no stalls, the ``stall`` run
       measures no figure)
   * - C15
     - Area and timing at the frozen outline.
     - Attempt 2 adds a few hundred cells. Attempt 3's line buffer is about
       1,024 scan flip-flops (3 % of the registers) and about 450 um2
       (estimate), which takes the placed utilization from 58.3 % to about
       59 % against the limit of 70 %. It adds about 1,024 clock sinks to a
       tree whose insertion is already open (410.7 ps). The walk's next
       node feeds the node memory's address.
     - Acceptable. Place the buffer beside the reconstruction port behind
       one clock gate that only depth-0 returns enable, and compute the walk
       one node ahead so that the address comes from a register.
     - synthesis and placement after the change, and CI's flow through
       global placement
   * - C16
     - The model as the basis of the figure.
     - The model gives the RTL of attempt 1 to the cycle after it was
       brought to that RTL, but the earlier model was 314 cycles short, and
       the margin left with C1 and C4 fixed is 142 cycles.
     - The target counts as met only on the testbench run of the new RTL,
       and the model's bench test is brought to that run.
     - ``workload`` run (``ctu_cycles``) and ``test_model_matches_bench``
       after the RTL change

Before RTL is written, the plan must change as follows:

#. Attempts 2 and 3 are built as one change. Transform blocks 1 to 3 keep
   the first-block priority of a released PB, and only depth-1 final passes
   take the window of at most 1 cycle (C1).
#. The next CTU's merge stream is armed in the cycle of the first line read,
   after the south buffer is free, and line reads never pause once started.
   The interface's merge prediction section says so (C2).
#. Attempt 3 arms only once depth 0's last reconstruction has been written
   and its three nodes have started or been pruned, and otherwise arms as
   in item 2. Its line buffer, the hold at word 448 and the words that it
   takes during a search are specified, in the interface too (C4, C5, C14).
#. The window counter is specified as 6 bits, saturating at 63 and set to
   63 at CTU start (C6).
#. The decision port gets a two-entry buffer, a walk that holds for node
   writes and a split-bit assertion (C9).
#. The Cycle budget states the figure for the worst order of records, a
   case with 1 record followed by 85 is added, and the integration notes
   give the conditions of the figure (C3, C14).
#. The schedule model gains tests of the turnaround for every policy, the
   south link's wait and a slow partner in its hazard check, and the
   alternating case. The testbench gains the directed runs of C2 and C4.

Follow-up of the sequencing review
----------------------------------

The specification's Cycle budget, Sequencing and Memory ports now describe
attempts 2 and 3 as one change, the combined change, with the seven changes
above. The interface document's Merge prediction and Where requests meet say
when the macro takes and holds the next CTU's merge words, and the
integration notes give the conditions of the cycle figure. The schedule model
runs the combined change as policy ``combined``. It gives 3,908 cycles on
``workload``, 3,934 on ``sustained`` and 3,956 on the new ``alternating``
case, and the same 3,956 on that case's CTUs in the other order. One rule of
attempt 2 is left out, the wait for an idle east port in the third row of the
window table (see C6). With it, the model gave 3,925, 3,909 and 3,953, within
11 cycles of the last row of the table above, which came from a copy of the
model that is not in the repository.

The RTL of the combined change is built in four steps: the merge reads of
depth 3 and of final passes, the depth-1 window of 1 cycle, one record a
cycle, and the arm with its hold at word 448 and the line buffer. On the
testbench it gives 3,928 cycles on ``workload``, 3,955 on ``sustained`` and
3,999 on ``alternating``. The 12 runs of ``design.json`` pass on it in the
four-state simulator, as do the runs listed below. It has not been
synthesized or placed, and the sign-off's mutant and coverage checks have not
been run on it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 32 30

   * - id
     - revised plan
     - covered now by
     - still missing
   * - C1
     - The four transform blocks keep the first-block priority of a
       released PB, and only depth-1 final passes take the window of 1
       cycle (Sequencing).
     - ``test_turnaround`` for every policy, which finds the 15 late
       transform blocks of the two plans as first written and none for
       ``combined``; the turnaround check on the new RTL (5 cycles at
       most)
     - none
   * - C2
     - The line reads wait for the south buffer, never pause once started,
       and the stream is armed at the first line read when it was not
       armed early. The CTU's end counts its own parked words.
     - ``test_south_wait`` (south held 100 and 300 cycles, the check finds
       overwritten line words with attempt 2 as written and none with
       ``combined``), ``test_line_reads_never_pause``; on the new RTL, a
       copy of the testbench in the build folder that keeps the previous
       line in the south buffer until 300 cycles after every line phase
       starts (workload runs of six cases, root-unsplit CTUs included,
       bit-exact)
     - that run in the committed testbench
   * - C3
     - The Cycle budget gives the figure for the worst order of records,
       and the target counts on ``workload`` and ``alternating``.
     - case ``alternating`` (4,509 cycles on the RTL of run W5, as the
       model gives, and 3,999 on the new RTL); ``test_model_matches_bench``,
       ``test_combined_model_near_bench`` and ``test_policy_figures`` on
       it; ``test_alternating_worst_order`` on both orders
     - a place among the sign-off's runs, which ``design.json`` fills with
       its twelve, so the case runs by hand
   * - C4
     - The early arm waits until the last word of transform block 3 has
       been written. The interface says that no merge word of a CTU is
       taken before the partner has returned the previous CTU's last
       depth-0 word.
     - ``test_slow_partner`` (block 3 returned 200 and 300 cycles late, the
       check finds overwritten words with attempts 2 and 3 as written and
       none with ``combined``); on the new RTL, workload runs with every
       return 200 and 300 cycles late (``+partner_latency``)
     - a directed testbench run that delays block 3's return alone
   * - C5
     - A pruned node counts as started, and without an early arm the
       stream is armed at the first line read, or when the CTU's last own
       word is parked.
     - ``test_pruned_nodes_count_as_started``, on the arm's rule alone,
       because the model still refuses early skip; case ``skip`` (stall
       run, workload run, the run with the south link held) on the new RTL
     - none
   * - C6
     - The window counter is specified (6 bits, stops at 63, 63 at CTU
       start). The finding that no no-skip case reaches the third row does
       not hold: depth 3 waits 48 cycles or more behind 64-word returns on
       both cases. That row's wait for an idle east port cost 53 cycles on
       every case in the RTL (4,355 against 4,302 on the workload) and is
       left out, because the transform blocks it guarded no longer take a
       window.
     - ``test_stall_row_reached_without_skip`` (the figure moves with 40 and
       56 in place of 48); case ``skip`` and the ``stall`` runs on the new
       RTL
     - none
   * - C7
     - No change.
     - ``test_policy_figures`` with its hazard check, for ``combined`` too;
       ``workload`` and ``stall`` runs on the new RTL
     - none
   * - C8
     - No change beyond C2.
     - ``test_hazard_check_sees_overwritten_lines``
     - none
   * - C9
     - A two-entry buffer ahead of the decision output register, a walk
       one node ahead that holds for node writes, and a split-bit
       assertion (Sequencing).
     - the new RTL's ``cost_emit``, with its split-bit and buffer
       assertions, in every run; the cost unit bench, also with 300 cycles
       of ``decision_ready`` low after each decision
     - none
   * - C10
     - No change.
     - the testbench's order assertion and bit-exact checks on every run of
       the new RTL
     - none
   * - C11
     - No change.
     - ``test_turnaround`` (every successor of depths 1 to 3 picked in the
       capture cycle under every policy but attempt 3 alone, which picks
       one depth-2 PB of the workload a cycle late and is not to be built);
       the turnaround check on the new RTL
     - none
   * - C12
     - Sequencing lists what a core reset clears.
     - ``rst_core`` and ``rst_short`` runs on the new RTL
     - none
   * - C13
     - No change.
     - case ``border`` on the new RTL, also with the south link held
     - none
   * - C14
     - The Cycle budget and the integration notes give the conditions of
       the figure, and the interface says when the macro takes and holds
       the next CTU's words.
     - the model's figures with the south link held (4,146 cycles on the
       workload at 300 cycles) and with a late return (4,208 at 300
       cycles); on the new RTL the held south link gives 4,206
     - a committed testbench run that measures the figure under stalls
   * - C15
     - The line buffer is placed beside the reconstruction port behind one
       clock gate that only depth-0 returns enable, and the walk gives the
       node memory's address from a register.
     - the RTL is written so
     - synthesis and placement of the new RTL
   * - C16
     - The target counts as met only on the testbench runs of the new RTL.
     - the workload runs of ``workload`` and ``alternating`` on the new
       RTL (3,928 and 3,999 cycles); the sign-off's bench check on the new
       RTL (16 of 16 items, ``bench_ctu_cycles`` 3,928);
       ``test_combined_model_near_bench`` (every interval within 64 cycles,
       seen to fail at 10)
     - a whole sign-off run that records the figure

Of the seven changes, items 1 to 6 are made in the documents and the RTL, and
item 7 in the schedule model's tests. The directed testbench runs of item 7
(C2 and C4) are not in the committed testbench yet.

Since then the testbench has gained runs by hand for the cases left missing
above (``tb/README.rst``, Runs by hand), written from the interface by the
testbench's owner: ``+south_hold`` keeps the south link not ready until N
cycles after the next CTU's first record (C2), ``+late_block`` delays the
return of transform block 3 alone (C4), four stall plusargs add gaps on the
merge, prediction, return and decision streams (C14), and ``alternating``
runs with every test (C3). Every run passes bit-exact on the combined RTL.
Run on copies of the RTL with the hold at word 448 released early, or with
the early arm not waiting for block 3, the first two fail on most cases. The
arm at the first line read (C2) is not reached by any run, and C15, the
synthesis and placement of the new RTL, stays open: its layout trials did
not route globally clean (run record *Cycles a CTU*).
