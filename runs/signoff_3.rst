Own checks of layout F6 and the fifth whole sign-off
====================================================

Layout F6 was rebuilt from an empty build folder (``make final THREADS=8``,
the flow of commit ``0b3a172`` on the frozen RTL of commit ``14583c5``) in
about 11 minutes. Its final stage read setup and hold WNS of 0.0 ps at both
flow corners on the flow's extraction, as in F6 before.

Before the whole run, a 24 GB swap file was added on the machine, outside the
project, because runs W2 to W4 had ended about 90 to 105 minutes in, W2 by the
memory limit and W3 and W4 by shutdowns of the machine at the same stage of
the run. It is not part of the build.

K6, the own checks and views on F6
----------------------------------

Run K6 is ``make -k views checks liberty stack`` on F6, with the scan shift
on the final netlist ``build/flow/final/tempest_rdo.v``, the netlist that
``make signoff`` gives it. (The first call named a netlist path that does
not exist, and the scan check failed as it should, with "can't run"; it was
then run alone on the right path.)

======================================  ============  =========================
check                                   limit         K6 on F6
======================================  ============  =========================
no unknown control output after reset   0             0 of 18,000 samples
                                                      (9 outputs, 2 seeds,
                                                      1,000 cycles each)
turnaround to the successor's lanes     5 cycles      5 for all 380 measured;
                                                      40 entered before their
                                                      predecessor returned
scan shift, final netlist               8 chains      8 of 8 (4,275 or 4,276
                                                      flip-flops a chain)
utilization, placed                     70 %          58.3 %
SLVT share of cells                     25 %          0.0 % of 140,030
clock insertion from the pin, SS        350 ps        384.6 ps (fail)
clock skew, SS                          80 ps         51.4 ps
Liberty models against extracted        10 ps         6.01 ps (setup of
                                                      ``recon_valid`` at SS)
stack, link setup at SS, models / flat  0 ps          +52.0 / +52.4 ps
stack, link hold at FF, models / flat   0 ps          +84.0 / +84.3 ps
stack, models against flat, largest     --            1.6 ps
======================================  ============  =========================

The figures are those of K5 and K4 on the same layout, to the last digit. The
clock check reads the clock tree stage (registers 333.2 to 379.3 ps, memory
clock pins 360.3 to 384.6 ps, latest at ``u_nodes.u_mem/clk``); its row stands
in ``signoff/pending``.

W5, the whole sign-off on F6
----------------------------

W5 is the sign-off command of ``make signoff``, ``signoff run
signoff/tempest_rdo.toml -j 6 --record --out build/signoff/tempest_rdo``,
run alone on F6 right after K6 (the make target's own checks are K6 above,
on the same layout). It started at 18:46 and gave its verdict 2 hours and
8 minutes later:

    SIGNOFF OPEN tempest_rdo (not signed off): 27 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is ``goals``: ``bench_ctu_cycles`` at 4,425 cycles a CTU
against 4,096, which stands in ``signoff/pending`` with its cause. Every other
check passed: ``lock``, ``size``, ``design``, ``placement``, ``structure``,
``bench`` (16 of 16), ``grid``, ``crossings``, ``coverage``, ``equiv``,
``lvs``, ``electrical`` (13 of 13), ``parasitics``, ``corners``, ``slack``
(42 of 42), ``macros``, ``power``, ``ir``, ``gatesim`` (24 of 24),
``routing``, ``drc`` (120 windows), ``rtl`` (7 of 7), ``mutants``,
``exceptions``, ``constrained``, ``clocks`` and ``sdc``. The command's
output is in ``runs/signoff_w5.txt``, and ``--record`` wrote its figures to
``runs/signoff.csv``, which later runs are held to.

Worst slack from the report of W5, in ps:

=====  ======  ========  ======  ==========================================
mode   corner  setup     hold    worst setup / worst hold endpoint
=====  ======  ========  ======  ==========================================
func   SS      +5.8      +29.1   ``g_lane[0].u_lane.u_satd.tap_res_n[31]`` /
                                 ``u_recon_port.merge_buffer[302]`` (SI)
func   TT      +124.8    +18.2   ``u_seq.u_merge.taken_count[6]`` from
                                 ``merge_valid`` / ``u_ref.u_window.stage_line[549]`` (SI)
func   FF      +182.8    +3.0    ``u_seq.u_merge.taken_count[3]`` from
                                 ``merge_valid`` / ``u_above.in_data_q[13]``
                                 from ``above_in_data[13]``
shift  SS      +4,539.4  +29.1   ``u_apb.prdata_q[31]`` (SI) from
                                 ``scan_lockup_0``
shift  TT      +4,629.4  +18.2   as at SS
shift  FF      +4,674.0  +3.0    as at SS / as in func at FF
=====  ======  ========  ======  ==========================================

Other figures of the report: output setup +91.6 ps and output hold +54.2 ps
at their worst corners in functional mode; static IR drop 1.77 % on VDD
(12.4 mV) and 1.53 % on VSS; power 100.6 mW at TT on the workload, 27.6 mW of
it in the clock; 0 routing violations, opens or shorts in 165,362 signal
nets, 1.452 m of wire; 0 deck violations in the 120 windows that the deck
drew (76,782 markers in 14 rules that stock blocks break too, which it does
not judge); coverage 100 % of lines and 99.7 % of branches; mutants 30 of 30
and 18 of 20 in control logic, with the two survivors that ``tb/README.rst``
gives; clock arrival at SS 339.5 ps on average over the ``clk`` port
registers, with a port skew of 17.2 ps.

The ``rtl`` check passed with the second ``[[retimed]]`` listing: 2,465 of
its 103,132 compare points rest on 20,000 random cycles rather than a proof,
as its note says. The run's peak memory on the machine was 33.0 GB, and the
swap file was not used; unlike W3 and W4 the machine was not shut down.

K7, the clock check on routed wires
-----------------------------------

Until K6 the own clock check read the clock tree stage with estimated wires,
because on a routed DEF its own extraction had read about 165 ps low. From
commit ``2734313`` it reads the final layout with the parasitics that the
flow extracted for it (``build/flow/final/tempest_rdo.spef``), the file that
the sign-off and the hand-off views read too, under the functional
constraints at SS with their 5 % late derate. Run K7 is ``make clock-skew``
and ``make clock-skew-test`` on F6:

==================================  ============  ============  ==========
figure                              limit         cts stage,    final, K7
                                                  K6
==================================  ============  ============  ==========
insertion from the pin, SS          350 ps        384.6 ps      410.7 ps
skew, registers and memories        80 ps         51.4 ps       49.1 ps
register clock pins                 --            333.2 to      361.6 to
                                                  379.3 ps      402.9 ps
memory clock pins                   --            360.3 to      387.2 to
                                                  384.6 ps      410.7 ps
==================================  ============  ============  ==========

The latest sink is still ``u_nodes.u_mem/clk``. Routing adds 26 to 28 ps to
the sinks, so the limit is missed by 60.7 ps rather than 34.6 ps; the row in
``signoff/pending`` carries the new figure. The sign-off's ``clocks`` check
of W5 gives a mean arrival of 339.5 ps over the ``clk`` port registers, with
no derate; the own check reads 398.0 ps at the latest of them
(``u_recon_port.bypass_data[12]``), where the sign-off reads 356.7 ps. The
5 % derate accounts for 17.8 ps of the 41.3 ps between the two; the rest has
not been traced.

Its test (``make clock-skew-test``) gave the check four bad inputs, and it
failed on each: the placed layout before any tree ("no clock tree"), a DEF
cut short before its nets, the routed layout with its parasitics file cut
in half (the reader stops on a syntax error), and the placed layout given
the routed layout's parasitics. A parasitics file that is well formed but
lacks some clock nets is not caught by the check; the reader listed 189
drivers without parasitics in F6's file, all of them unconnected outputs of
adder cells.

C5, CI on a clean clone
-----------------------

Run C5 is ``.ci/run`` with an empty environment and no HOME, on a clean
clone of commit ``c0cf7d4``, with nothing else on the machine but the
checks of K7. It passed in 15 minutes: the model's 45 tests, the sign-off's
``design``, ``bench`` (16 of 16), ``coverage`` and ``mutants`` (2 of 2), the
flow through global placement with its checks (setup slack +14.0 ps at the
placement stage), the equivalence proof of the placed netlist against the
RTL, the floorplan check and its test, and the early sign-off of the placed
layout. The lock item is not applicable there, as the clone has no lock to
compare. Run C6, the same on a clean clone of commit ``e67de02`` (the clock
check on routed wires, the sign-off's default of six checks at a time and
the records of T9), passed alike in 15 minutes.

T9, a wide clock trunk (trial, not taken into the flow)
-------------------------------------------------------

The clock tree stage gives the spine's trunk a non-default rule of twice
the width and spacing (``create_ndr -width *2 -spacing *2``). On M6 and M7
that asks for 0.064 um, which the layers' width table (0.032, 0.16, 0.288,
0.416 and 0.544 um) does not hold, and the router draws the trunk at the
minimum width (``runs/clock_tree_2.rst``). T9 is F6's flow with the rule
given widths that the table holds, 0.12 um on M4 and M5 and 0.16 um on M6
and M7, with 0.072 um of spacing, built in a separate work tree and folder.
A first try wrote the pairs as ``M4:0.12``, which the command does not read
(it warned "Invalid input" and made a rule of minimum widths), and its
global routing stopped on 2 gcell edges over capacity; the pairs were then
written as ``{M4 0.12 M5 0.12 M6 0.16 M7 0.16}``.

T9 routed with no gcell edge over capacity and no router violation; the
router wrote 212 um of the rule's wire as tapers at the pins. The ECO stage
left no violation, and the final stage read setup and hold WNS of 0.0 ps at
both flow corners. The clock check on its routed wires (``make clock-skew``
in the trial's tree):

==================================  ============  ============
figure                              F6, K7        T9
==================================  ============  ============
insertion from the pin, SS          410.7 ps      380.6 ps
skew, registers and memories        49.1 ps       46.9 ps
register clock pins                 361.6 to      333.8 to
                                    402.9 ps      379.8 ps
memory clock pins                   387.2 to      358.7 to
                                    410.7 ps      380.6 ps
==================================  ============  ============

The wide trunk takes 27 to 30 ps off every sink, and insertion still misses
350 ps by 30.6 ps. T9 was not taken into the flow in this session: a new
layout needs a new whole sign-off, and one would not have ended before the
session's work had to land. Its change and figures are the starting point
for the next layout, with the hand-built leaves of T7, which took a further
20 ps at the clock tree stage.

The sign-off's ``slack`` and ``electrical`` checks on T9 (``--only
slack,electrical``, own folder) passed ``electrical`` (13 of 13) and failed
``slack`` on hold at FF in both modes: -11.7 ps from ``above_in_data[26]``
to ``u_above.in_data_q[26]``, 31 of 69,636 endpoints, 93.2 ps in all, all
of them inputs of the link from the instance above, where F6 had +3.0 ps.
Setup was +3.2 ps at SS (+146.8 at TT, +200.3 at FF), and hold +26.2 ps at
SS and +4.8 ps at TT. The flow's final stage had read no hold miss at its
fast corner, so T9 needs its ECO stage's hold margin on the link inputs
brought to the sign-off's reading before it can be the next layout.
