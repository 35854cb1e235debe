Clock insertion: what the clock check measures
==============================================

On layout F6 the clock check of run K7 read 398.0 ps at
``u_recon_port.bypass_data[12]$_DFF_P_/CLK``, and the sign-off's ``clocks``
check of run W5 read 356.7 ps at the same register. The 41.3 ps between them
was traced in runs A1 to A4, each one OpenROAD session on one thread on F6's
final DEF (``build/flow/final``), with the flow settings' slow Liberty and
the functional constraints. They differ in parasitics and options only:

=====  ==================================  ===================================
run    parasitics                          change
=====  ==================================  ===================================
A1     the flow's SPEF, as the check       none, as the check
A2     the sign-off's SPEF of W5 at SS     none
A3     the sign-off's SPEF of W5 at SS     Liberty copies without the
                                           ``rise_capacitance_range`` and
                                           ``fall_capacitance_range`` lines
A4     the flow's SPEF, as the check       no driving cell on ``clk``
=====  ==================================  ===================================

Each session read the late and early arrival of the rising edge at the
register, first with the constraints' derates (0.95 early, 1.05 late) and
then with both set to 1.0, and wrote the clock path of each case.

Cause
-----

The two checks measure different quantities. The own check takes the late
arrival alone. The sign-off takes the mean of the early and late arrival.
Its early arrival carries the 5 % early derate and, as the timer does for
the early side, loads every cell input with the low end of its Liberty
capacitance range, about a quarter below the nominal pin capacitance
(``BUFx24_ASAP7_75t_L`` pin ``A``: ``rise_capacitance_range (1.69759,
2.26545)``). On this path the early arrival is therefore 55.9 ps below the
late one before any derate, and half of that spread is lost in the mean.
The sign-off also extracts the layout itself, with its own via resistances,
and its parasitics give 4.4 ps more delay than the flow's SPEF.

From the sign-off's report (``report.json``, item ``port_skew/func/SS/clk``):

::

   0.017227 ns (at most 0.047059), u_recon_port.bypass_data[12]$_DFF_P_/CLK at 0.3567, mean 0.3395

From A2, the register's clock path, late and then early, with derates:

::

   2.50   19.44    5.60    5.60 ^ clk (in)
  21.75   20.29   29.73   35.33 ^ spine_root/Y (BUFx24_ASAP7_75t_L)
          13.74    0.31  402.38 ^ u_recon_port.bypass_data[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

   1.94   17.47    3.93    3.93 ^ clk (in)
          12.18    0.22  310.98 ^ u_recon_port.bypass_data[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The mean, (402.38 + 310.98) / 2 = 356.68 ps, is the sign-off's figure. A1
gives the check's 397.96 ps, and 410.67 ps at ``u_nodes.u_mem/clk``, the
check's insertion in K7. In A3 the early arrival without derate equals the
late one (383.21 ps both), so the capacitance ranges account for the whole
spread that the derates do not.

Parts
-----

The parts are in ps at the register. The derate share is half the spread
between the derated early and late arrivals less half the spread without
derates, which comes to 5 % of the mean without derates.

==============================================  =========  ===============================
part                                            ps         source
==============================================  =========  ===============================
own check, late arrival, flow's SPEF, derated   398.0      A1
the sign-off's extraction in place of the        +4.4      A2 late 402.38 against A1
flow's SPEF                                                397.96
half the early and late spread from the         -27.9      A2 without derates, late
Liberty capacitance ranges                                 383.21, early 327.35; A3
half the early and late spread from the 5 %     -17.8      A2 with derates, late 402.38,
derates                                                    early 310.98
sign-off, mean of early and late                356.7      A2, and W5
==============================================  =========  ===============================

The earlier note split the 41.3 ps into 17.8 ps of derate and 23.5 ps
unexplained. The 23.5 ps is the capacitance ranges' 27.9 ps less the
sign-off extraction's 4.4 ps. The late derate on its own is 19.0 ps in A1
(397.96 against 379.01 ps without derates) and 19.2 ps in A2. In the mean it
counts 1.4 ps less, because the early derate acts on the smaller early
arrival.

On this path the sign-off's parasitics add 4.0 ps of wire delay on the
spine's M6 and M7 runs (119.3 ps in all against 115.4 ps, derated) and
0.4 ps of cell delay.

Parts that were checked and are the same in both:

* Port driver. Both read ``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R
  -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000
  [get_ports {clk}]`` (line 2506 of the sign-off's ``effective.sdc``). In
  the check it adds 5.6 ps ahead of the pin and, through its 19.4 ps
  transition at the pin, 5.7 ps more below it (A4 reads 386.67 ps).
* Source latency. Both paths start with ``0.00 clock source latency``.
* Edge. Both take the rising edge at rising-edge flip-flops, through the
  spine's eight inverters.
* Reconvergence credit. Arrivals carry none, in both.
* Wire model. Both time detailed RC networks from a SPEF in the same timer.
  The check's wire settings serve only the estimate before routing.
* Layout and constraints. A2 read the flow's DEF and the branch's
  ``constraints/func.sdc``, which equals the one that W5 read, and gave the
  sign-off's figure to its last digit. The sign-off's copy of the sequential Liberty
  changes only the ``ICGx1`` to ``ICGx4DC`` gates, which the tree does not use.

Note that the record of K7 says the sign-off reads the flow's SPEF. It
extracts its own (``parasitics/SS.log`` of W5), which is the 4.4 ps above.

Definition and change to the check
----------------------------------

The requirement sets 350 ps of insertion from the pin at SS. The check
counted from the ideal edge at the input of the constraints' driving cell,
so its figure held the cell's 5.6 ps, which lies ahead of the pin. The flow's
own insertion report on F6 already takes it off (``final_insertion.txt``:
``max_insertion_ps 405.2`` and ``port_driver_ps 5.6``). The check now
subtracts the arrival at the pin (the earliest arrival at a cell input on
the port's net) and keeps the driving cell for the transition that it sets. Derate, corner
and parasitics stay as they were. The specification, section Clocking,
gives the definition.

The check also read a parasitics file that lacks a clock net without notice,
which would time that net as bare pins and read low. It now lists the
drivers that the file leaves out and fails when one of them is on a clock
net. In K8 none of the drivers that F6's file leaves out was on a clock net.

Run K8 is the changed check on F6's final DEF and SPEF, on one thread. K8
and the test below ran the make targets' commands on F6's files in the
flow's build folder, not through make, which would have built the flow's
stages in this tree first.

::

   the port's driving cell brings the edge to the pin at 5.6 ps; figures below count from the pin
   latest   405.1 ps at u_nodes.u_mem/clk (410.7 ps with the driving cell)
   insertion 405.1 ps (limit 350), skew 49.1 ps (limit 80)
   CHECK FAIL clock-skew insertion=405.1ps,skew=49.1ps insertion 405.1 ps over 350 ps

=====================================  ==================  ==================
figure at SS                           K7, from the        K8, from the pin
                                       driving cell
=====================================  ==================  ==================
insertion                              410.7 ps            405.1 ps
``u_recon_port.bypass_data[12]``       398.0 ps            392.4 ps
register clock pins                    361.6 to 402.9 ps   355.9 to 397.3 ps
memory clock pins                      387.2 to 410.7 ps   381.6 to 405.1 ps
skew                                   49.1 ps             49.1 ps
=====================================  ==================  ==================

Insertion still misses 350 ps, by 55.1 ps. Earlier clock figures in the
records (the clock tree trials, K4 to K7 and T9) count the driving cell.

Its test (``make clock-skew-test``) gained a fifth bad input, F6's SPEF
without the nets of the ``clk`` port and of the spine's root buffer. The
test was run on F6 with the changed check, on two threads, and the check
failed on all five inputs (``TEST PASS clock-skew: every bad layout
failed``). On the new input it read:

::

   CHECK FAIL clock-skew none can't run: 2 clock nets have no parasitics in build/checks/clock_skew_test/clock_nets_missing.spef

Without the late derate the insertion from the pin would be 385.8 ps (A1,
391.11 ps at ``u_nodes.u_mem/clk`` less 5.34 ps at the pin). The derate stays
in the definition, as no requirement takes it out.

Not run: the whole sign-off, or any of its checks, on the changed branch;
the comparison at TT and FF; the sign-off's mean over all port registers
(339.5 ps), which was not reproduced here. A2 read the flow's DEF rather than
the sign-off's database of the same layout.
