RTL comparison and the names of array registers
================================================

The sign-off's ``rtl`` check pairs each register of the netlist with a
register of the RTL by name, then proves that the two have the same next
state. It reads the RTL through Yosys with slang. Until now, two groups of
registers had stood under ``[[retimed]]`` in the sign-off configuration,
although synthesis retimes nothing. These were the cost pass's ``best``,
``winner_c`` and ``lane_valid_b`` and the tree's ``area_depth`` (after W1),
and the SATD pipelines' ``pred_1`` (after W3). This record gives the cause
and the fix.

Cause
-----

slang reads an unpacked array that is assigned as a whole (``lane_valid_b
<= lane_valid_a``, ``start_3 <= start_2``) as one flat vector in the
language's stream order, with element 0 at the top. Bit ``k`` of the RTL's
``lane_valid_b`` is therefore element ``3 - k``. Under its default names,
synthesis names such bits by element, so the netlist's ``lane_valid_b[0]``
is element 0. The same name stood for two different registers. A four-line
module shows it:

.. code-block:: systemverilog

   logic flag_a [4];
   logic flag [4];
   always_ff @(posedge clk) flag <= flag_a;   // flag_a[i] = a[i]

The Yosys and slang reading gives ``flag[0] <= a[3]``, while the default
synthesis names gives ``flag[0]`` a D input of ``a[0]``. In the design, the
reading of ``cost_pass`` gives ``lane_valid_b[0] <= lane_valid_a[0]`` with
``lane_valid_a[0] = g_lane[3].entry < {2'h0, cfg_num_modes}``. The F6
netlist's ``lane_valid_b[0]``, evaluated over all 128 values of
``pass_num`` and ``cfg_num_modes``, equals lane 0's comparison with no
miss. So the check paired lane 0 with lane 3 and found the next states
different. ``best`` and ``winner_c`` failed through the mispaired
``lane_valid_b`` and ``lane_key_b`` that feed them.

Where the elements are words, the names differ in form (``start_3[102]`` in
the RTL, ``start_3[1][2][4]`` in the netlist). The check then pairs by other
means, and in W5 and E1 it failed to pair some bits 4 of ``start_3``, a
different set each time (8 in lane 0 in W5, 13 in E1). Every
``pred_1`` bit whose sample reads such a ``start_3`` bit was then
unmatched. The netlist itself is right. Its ``pred_1`` equals the
interpolation of the RTL on 200 random values of its input registers, and
every ``start_3`` bit 4 equals the RTL's function on 11,520 values each.
The RTL's reading of ``start_2`` agrees on 4,000 random values too. These
evaluations were scripts outside the project, and none is kept.

``area_depth`` is a different case. Synthesis removes 98 of its 128 bits
because ``above_line`` can only read the right column and the bottom row.
The check lists them as registers of the RTL without a partner, which is a
note and not a failure. ``u_seq.current_window`` is listed for the same
reason.

Fix
---

The synthesis script now names the bits of unpacked arrays as slang does,
and the equivalence hook writes its reference with the same names (Flow
tools, Files). Synthesis moves no register, so both ``[[retimed]]`` entries
were removed. The RTL is unchanged.

Runs
----

=====  ==========================================  ======================================
run    what                                        result
=====  ==========================================  ======================================
E1     ``signoff run --only rtl -j 2`` on F6 (the  FAIL, 2,042 s
       synthesized netlist and final DEF of
       W5), no ``[[retimed]]``
S2     ``make synth THREADS=1`` with the new       128,225 cells, 34,215 registers,
       names, in this branch's build folder        28,989.3 um2, 91 s; estimate -187 ps
                                                   (F6's synthesis: 126,917 cells,
                                                   28,898.9 um2, -346 ps)
S2     equivalence hook on the synthesized         PASS, about 4 minutes
       netlist of S2, one thread
E2     ``signoff run --only rtl -j 1`` on S2 (an   PASS, 2,773 s
       unplaced DEF of its netlist), no
       ``[[retimed]]``
=====  ==========================================  ======================================

=========================  ===========================================  ===========================================
``rtl`` item               E1, F6 with the old names                    E2, S2 with the new names
=========================  ===========================================  ===========================================
outputs                    452 of 452 proved                            452 of 452 proved
registers                  fail: 554 of 34,256 differ                   pass: 32,039 of 34,215 proved
clocks, resets             34,184 of 34,184                             34,215 of 34,215
random                     not reported                                 0 differences in 64 runs of 20,000 cycles
cost pass (154 bits)       differ (``best`` 120, ``winner_c`` 30,       proved
                           ``lane_valid_b`` 4)
``pred_1`` (512 bits)      400 unmatched, the rest undecided            512 undecided, on the random runs
``start_3`` bit 4          36 without a partner on each side            paired, undecided or proved
=========================  ===========================================  ===========================================

From E1::

    FAIL  rtl          5 of 6 items passed, 2042 s
            fail registers: 554 of 34256 registers' next states differ from the RTL: u_cost.u_pass.best[0][0], ...
            note: 136 registers of the RTL have no partner: u_cost.u_tree.area_depth[54][1], ...
            note: 37 registers of the final netlist have no partner: g_lane[0].u_lane.start_3[0][0][4], ...

From E2::

    PASS  rtl          7 of 7 items passed, 2773 s
            note: not a full proof: 2176 of 104005 compare points rest on 20000 random cycles (g_lane[0].u_lane.start_3[102], ...

E1 gives W1's figure exactly (554 of 34,256). The 2,176 points of E2 that
rest on the random runs are the lanes' products (``start_3``, ``pred_1``,
``window_2``), the reference filter's samples and the SATD sums. No point in
the cost pass rests on them.

Not run
-------

The layout was not rebuilt from S2. Its timing after placement, its area and
a whole sign-off are therefore not known. F6 and the layout of W5 keep the
old names and fail the ``rtl`` check without the ``[[retimed]]`` entries
(E1). The next whole sign-off needs a layout from the current synthesis
script. The equivalence hook ran on S2's synthesized netlist, not on a
placed one. The unit tests and the bench were not run, because no RTL or
bench file changed. The synthesis's own stepwise self-check left one of
3,925 word steps open in S2, where F6's synthesis had proved every step.
The equivalence hook's pass above covers that.
