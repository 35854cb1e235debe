Cycles a CTU: the model brought to the RTL, and the attempts
==============================================================

The goal is 4,096 cycles a CTU with no early skip, sustained over the
workload's CTUs (the sign-off's ``bench_ctu_cycles``). Run W5 measured 4,425
on the workload case, and the cycle model of the same policy gave 4,111.
Attempt 1, the release-first sequencing, had taken the RTL from 4,587 to
4,425.

Y1: the model brought to the RTL
---------------------------------

The schedule model now follows the RTL cycle by cycle: merge-stream parking
and its port conflicts, the neighbor walk, the east port, the decision
records and the CTU end. It measures the figure as the testbench does, the
longest gap between the last decision records of two CTUs from the third CTU
on. A second no-skip case, ``sustained`` (row 2 of a picture six CTUs wide,
eight modes from another shortlist), was added; no sequencer setting was
chosen on it.

=========  ==========================  ==========================
case       RTL (four-state simulator)  model
=========  ==========================  ==========================
workload   4,233, 4,125, **4,425**     4,233, 4,125, **4,425**
sustained  **4,377**, 4,057, 4,341     **4,377**, 4,047, 4,341
=========  ==========================  ==========================

The depth-3 release times of CTU 4 agree within 2 cycles throughout. Along
the depth-3 chain, the gap that sets the figure on the workload case is
spent as follows (cycles):

=========================================  =============  ==============
part                                       earlier model  RTL and model
=========================================  =============  ==============
previous decision to next merge stream     53             57
merge stream to first depth-3 block        339            357
chain, 56 steps of 50 and 7 of 22          2,954          2,954
64-word final passes and returns           693            696
depth-3 merge reads held by parking        0              129
other chain stalls                         48             30
last depth-3 block to decision             24             34
record tails (57 records after 1)          0              168
**ctu_cycles**                             **4,111**      **4,425**
=========================================  =============  ==============

The 314 cycles between the earlier model and the RTL are the decision port's
records (one every 3 cycles, 168), depth-3 merge reads that give way to the
parking of the next merge stream (129), the start of the merge stream (22)
and the cost unit's decision latency (10), less 15 of other stalls.

Attempts 2 and 3, in the model
------------------------------

Attempt 2 takes out the port conflicts and the tight guards without a change
of the interface: depth-3 and final-pass merge reads over parking, 64-word
final passes only in the two cycles after a depth-3 final pass, the next
merge stream armed when the line reads start, and one decision record a
cycle. Attempt 3 overlaps the CTU boundary: the next CTU's merge stream is
armed once the last PBs that read the overwritten regions have started,
held at word 448 until the line reads end, with the depth-0 line samples
kept in a buffer of 1,024 bits.

====================================  ========  =========  ==================
policy, in the model                  workload  sustained  1 and 85 records
                                                           alternating
====================================  ========  =========  ==================
present sequencing                    4,425     4,377      4,509
attempt 2 as first planned            4,118     4,090      4,146
attempt 2, transform blocks keep      4,230     4,202      4,258
their turnaround
attempts 2 and 3 as first planned     3,909     3,981      4,130
attempts 2 and 3 with the review's    3,926     3,898      3,954
changes
====================================  ========  =========  ==================

The independent review of the sequencing change (design review, newest
section) judged attempt 2 no-go as first planned. It broke the 5-cycle
turnaround of the depth-0 transform blocks (15 of the workload's successors
would have reached the lanes 31 to 53 cycles after the last returned word),
and its early arming could overwrite line words not yet read while the south
link is held. The review accepts attempts 2 and 3 built as one change after
seven changes to the plan, and the goal counts as met only when the
testbench measures it on the new RTL, because the model's margin (142
cycles at worst) is smaller than its earlier error.

The combined change in the RTL
------------------------------

The plan was revised with the review's changes: transform blocks 1 to 3 keep
their first-block priority and only depth-1 final passes take the window
right after a depth-3 final pass, the next merge stream is armed at the first
line read actually issued and line reads never pause once started, the early
arm waits for depth 0's last reconstruction, the decision port gets a
two-entry buffer with a split-bit assertion, and the window counter is
specified. One departure from the review was kept: the third window row no
longer waits for an idle east port, which cost 53 cycles on every case and
only guarded the transform blocks, which no longer take a window. The RTL
was then built in five steps, each passing the twelve runs of
``design.json``:

===========  ============================================  ========
commit       change                                        workload
===========  ============================================  ========
``20db7f6``  depth-3 and final-pass merge reads never      4,302
             give way to parking
``777b343``  depth-1 final passes only within 1 cycle of   4,302
             a depth-3 final pass
``2d2702b``  one record a cycle, two-entry buffer,         4,190
             split-bit assertion
``851f782``  stream armed at the first line read, line     4,180
             reads over parking
``cc36f7d``  early arm after depth 0 is written back,      3,928
             hold at word 448, depth-0 line buffer
===========  ============================================  ========

=============================  ========  =========  ===========
cycles a CTU                   workload  sustained  alternating
=============================  ========  =========  ===========
RTL of W5, testbench           4,425     4,377      4,509
combined change, model         3,908     3,934      3,956
combined change, testbench     3,928     3,955      3,999
=============================  ========  =========  ===========

The sign-off's bench check (``--only lock,design,bench``) passed 16 of 16
items on the combined RTL with ``bench_ctu_cycles`` 3,928. The model is
20 to 43 cycles optimistic on the combined change, with single intervals off
by up to 63, so the goal counts on the testbench's figure only. The review's
cases C2, C3, C4 and C14 have testbench runs by hand (``tb/README.rst``),
all passing bit-exact; design.json already holds the twelve runs that the
sign-off's bench takes.

The combined RTL has 136,395 cells and 36,091 registers after synthesis
(30,157 um2, against 128,384 cells and 29,064 um2 of L7). Its layout trials
L8 did not route globally clean at the frozen outline:

======  =============================================  ====================
trial   change against L7's flow                       edges over capacity
======  =============================================  ====================
L8a     none                                           2, vertical, beside
                                                       the memory row
L8b     M5 reserve 10 %                                2, above ``u_orig1``
L8d     M5 10 %, band density 35 %                     17
L8e     M5 10 %, band 28 um at 40 %                    12 or more (stopped)
L8f     L8a with 100 congestion iterations             2 (stopped)
L8g     L8b with 100 congestion iterations             3 (stopped)
======  =============================================  ====================

None of these changes was kept. The combined RTL therefore has no layout and
no whole sign-off yet, and the whole sign-off of this session (W6) ran on
layout L7 with the earlier sequencing, where the goal stays open at 4,425.
Not run on the combined RTL: synthesis-level equivalence, the sign-off's
mutants, coverage and gate-level checks, and any timing.
