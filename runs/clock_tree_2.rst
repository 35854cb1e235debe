Clock insertion: hand-built leaves under the taps (not kept)
============================================================

The clock check (``make clock-skew``) reads 384.6 ps of insertion from the
pin at SS on F5 and F6 (386.2 ps on F3 and F4), against the specification's
350 ps, with 51.4 ps of skew. Runs T3 to T8 tried to close it in the clock
tree stage alone, on the flow of commit ``aef39aa`` (the 50 um supply mesh,
which the tree does not see). None met 350 ps, and the change was not
taken into the flow.

Where the delay goes
--------------------

On the latest path of F3's tree, to ``u_recon0.u_mem/clk``, from the check's
own estimate:

==============================  ===========  ==============================
point                           arrival      note
==============================  ===========  ==============================
port driver                     5.9 ps
input of the tap                202 ps       202 to 206 ps over the taps,
                                             against about 170 ps planned
output of the tap inverter      231.7 ps
buffer left on the tap net      283.6 ps     47 ps
branch buffer                   328.7 ps
memory clock buffer             386.2 ps
==============================  ===========  ==============================

The tree builder's second pass, on the tap nets, leaves one to three buffers
between each tap and the branch buffers, about 47 ps each, so a free register
sees up to three buffer levels below its tap and a gated one up to three and
the gate, where the specification plans two and the gate. Below the taps the
paths take 110 to 159 ps.

Trials
------

T7 built the levels below each tap by hand instead of the second pass: leaves
of up to 32 registers, each driven by a BUFx12f or by its own copy of the
register's clock gate (ICGx8DC), about eight leaves to a branch buffer
standing a third of the way from the tap to its leaves, one repeater fewer on
the trunk, and BUFx24 taps under a BUFx24 root. It added 748 clock-gate
copies, 1,380 leaf buffers and 201 branch buffers.

=====  ============================================  ===============  ============  =====================
run    change                                        insertion /      flow, routed  sign-off hold at FF
                                                     skew (check)
=====  ============================================  ===============  ============  =====================
F3     spine of the flow                             386.2 / 52.0     406.3 / 44.7  +5.7 ps
T3     gate copies under the gated branches, no      381.8 / 77.8     n/a           n/a
       second pass
T4     a gate copy for each 200-register branch      468.1 / 151.7    n/a           n/a
T5     leaves, inverter root                         386.2 / 72.0     n/a           n/a
T6     T5 with BUFx24 root and taps                  380.3 / 73.8     395.5 / 67.7  -4.6 ps
T7     T6 with branches in proportion to leaves      366.1 / 69.9     376.2 / 59.0  +11.3 ps (func)
T8     T7 with leaves at most 20 um across           358.4 in the     n/a           n/a
                                                     stage's own
                                                     estimate
=====  ============================================  ===============  ============  =====================

T7's sign-off timing (``--only slack,electrical``) read func setup +10.2 ps
at SS, +132.7 at TT and +198.4 at FF, hold +31.5, +18.7 and +11.3 ps; the
shift mode at TT and FF and the electrical check did not finish before the
trial was stopped. T8 was worse in the stage's estimate and was dropped.

T7 leaves 16 ps over the limit, with the tail in the leaf level (spread
leaves take up to 73 ps through a BUFx12f and 75 ps through a gate copy,
and up to 25 ps more of wire). It was not kept: it misses the limit, it
nearly doubles the clock cells, and its area and the load on the enable
nets were not assessed.

Found on the way
----------------

* On a routed DEF the clock check's own extraction gives the trunk's nets no
  wire (``spine_run_1/Y`` sees 11.5 fF, the pin alone, against 10.2 fF of
  wire in the flow's extraction), so it reads about 165 ps low there. The
  Makefile runs it on the clock tree stage's DEF, whose wires are estimated,
  and its figures on routed DEFs are not used.
* The trunk's non-default rule of double width does nothing: the router
  writes all 1,240 um of the trunk at the minimum width, because M6 and M7
  allow only 0.032, 0.16 and 0.288 um wires, and says so in its log. A
  0.16 um rule was not tried.
* The clock tree stage's own summary reads 6.5 to 13 ps less than the check
  at every tap on the same build; the cause was not found.
