Clock insertion under 350 ps: trials L1 to L5
===============================================

Layout F6 read 410.7 ps of clock insertion at SS in the clock check (K7),
against the specification's 350 ps. The trunk reached the taps at about
200 ps and the memory clock pins, hung one level below the branches, were
the latest sinks (387.2 to 410.7 ps). Trials L1 to L5 changed the structure
of the tree, not its leaves, each built from empty in a work tree of its own
with ``make final THREADS=8`` on the RTL frozen at ``14583c5``.

Changes
-------

* Every buffer, inverter and clock gate of the tree is SLVT. The tree
  builder balances the tree in LVT, because the placement bars SLVT from
  every other use, and the tree is swapped afterwards (4,310 cells in L5).
  The SLVT views are read at both flow corners, by the view of each corner
  and by the clock and scan checks.
* The trunk's rule asks for widths that the layers' width tables hold
  (0.16 um on M6 and M7, 0.12 um on M4 and M5, 0.072 um spacing), as in
  trial T9. The rule ``-width *2`` asked for 0.064 um, which the router drew
  at the minimum width.
* Each memory clock pin hangs on the nearest branch net, one level above
  the leaves, through a BUFx16f beside the pin.
* The trunk's repeaters stand at most 170 um apart, the distance derived in
  the specification (Clocking) for the SLVT repeater on the wide wire, with
  an even count so that the root stays a buffer.
* The clock tree stage prints insertion by segment against the budgets of
  the specification.

Trials
------

L1 added the first three changes. Its tree read 300.2 ps at most at the
clock tree stage (369.4 ps in F6), but global routing ended with 12 gcell
edges over capacity, all in the gcells above the north edge of ``u_orig1``.
Synthesis reads the functional constraints, which now bound the link's
ready ports 100 ps tighter, so its netlist (127,212 cells) differs from
F6's (126,917) and the placement with it. L1 placed 1,899 cells in the
20 x 28 um window above ``u_orig1`` where F6 placed 1,351.

L2 put the repeaters 170 um apart with one repeater and an inverting root.
Insertion from the pin fell to 277.0 ps, but the root's 12 fF input moved
the clock port driver's delay from 6.0 to 25.3 ps, so the arrival with the
driver improved by 4 ps only. L2 was stopped at the clock tree stage, and
the root was kept a buffer with an even repeater count.

L3 placed with the placer's routability mode and ended with 26 edges over
capacity in the same place. L4 set a partial placement blockage of 45 %
over a 20 um band along the north edge of each memory of the row, which the
legalizer refused over the fixed tap cells (DPL-0033). L5 applies the same
band during global placement only and lifts it before legalization.

================================  ===========  ==========  ==========  ==========
figure                            F6           L1          L3          L5
================================  ===========  ==========  ==========  ==========
first-route overflow, tracks      11,551       14,434      17,049      9,100
edges over capacity at the end    0            12          26          0
setup WNS at SS, global route     -23.2 ps     -53.8 ps    n/a         -11.2 ps
before repair
clock tree stage, at most         369.4 ps     300.2 ps    294.8 ps    294.4 ps
(estimated wires, from the pin)
skew at the clock tree stage      49.7 ps      45.6 ps     40.6 ps     37.5 ps
================================  ===========  ==========  ==========  ==========

L5 at the clock tree stage, by segment:

==============================  ========  ========
segment                         L5        budget
==============================  ========  ========
pin to taps                     148.8 ps  170 ps
taps to register leaves         145.9 ps  150 ps
pin to memory clock pins        290.3 ps  320 ps
==============================  ========  ========

L5 routed with no router violation and no antenna violation. The repair on
routed wires added 4,456 cells, most of them hold buffers for the new
margin of 20 ps at the data ports and memory inputs, and left setup and
hold WNS at 0.0 ps at both flow corners. The clock check on its final
layout (check of commit ``0a3f44f``, which still counted the port driver's
5.7 ps):

::

    registers: 289.3 to 330.0 ps
    memories:  306.1 to 325.8 ps
    insertion 330.0 ps (limit 350), skew 40.7 ps (limit 80)
    CHECK PASS clock-skew insertion=330.0ps,skew=40.7ps

The memories are no longer the latest sinks. L5's flow is the flow of
commit ``0a3f44f``.

Not run on these trials: the whole sign-off, the drc and lvs decks, and the
views. The sign-off's timing checks on L5 are recorded in the next section.

Sign-off timing on L5
---------------------

The sign-off's ``slack``, ``electrical`` and ``clocks`` checks on L5
(``--only``, own folder, stopped before their verdict once the functional
mode's reports of every corner were written) read setup and hold met at SS
and TT and one hold miss at FF:

::

    Startpoint: merge_data[48] (input port clocked by clk)
    Endpoint: u_seq.u_merge.in_data[48]$_DFF_P_
      0.2033 ^ u_cost.u_pass.merge_j[3][16]$_DFF_P_/CLK   (port budget reference)
      0.2706   data arrival time
      0.2709 ^ u_seq.u_merge.in_data[48]$_DFF_P_/CLK
     -0.0030   slack (VIOLATED)

The flow's final timing of L5 read the same path at +13.7 ps. With the
repair's 20 ps of extra margin put back on the inputs it read -3.4 ps,
although the repair itself had ended with every endpoint 12 ps clear of
that margin. Two gaps add up here: the sign-off, which picks the port
budgets' reference register at each corner alone, read 17 ps less than the
flow's two-corner session, and the flow's final timing read 18 ps less than
the repair's own figure. The extra hold margin at the data ports and memory
inputs was raised from 20 to 40 ps (commit ``7b4fbcc``), which the layout of
that flow (L7) takes. The cause of the second gap was not found.

L7, the layout of the whole sign-off
------------------------------------

L7 is L5's flow with the synthesis script that names array bits as the
sign-off's RTL reader does (run record *RTL comparison and the names of
array registers*) and the 40 ps of extra hold margin (commit ``7b4fbcc``).
It synthesized to 128,384 cells (29,064 um2), routed globally with no edge
over capacity (10,052 first-route overflow tracks), and its repair on routed
wires added 6,852 hold buffers and left setup and hold WNS at 0.0 ps at both
flow corners. With the extra margin put on the inputs, the flow's final
timing read the worst input hold at +16.3 ps, and +53.1 ps without it. A
clean clone of commit ``e966a14`` rebuilt the same final DEF (sha256
``ae22218110c52adb``).

The clock check on L7's final layout (K9, the check of commit ``ed8948c``
onwards, counted from the pin):

::

    registers: 278.3 to 313.4 ps
    memories:  293.8 to 320.7 ps
    latest   320.7 ps at u_orig1.u_mem/clk (327.2 ps with the driving cell)
    insertion 320.7 ps (limit 350), skew 42.4 ps (limit 80)
    CHECK PASS clock-skew insertion=320.7ps,skew=42.4ps

=================================  ============  ============
figure                             F6 (K8)       L7 (K9)
=================================  ============  ============
insertion from the pin, SS         405.1 ps      320.7 ps
skew                               49.1 ps       42.4 ps
``clk`` mean at port registers,    324.6 ps      261.9 ps
SS, from the views
clock tree cells in SLVT           0             4,004
=================================  ============  ============
