Whole sign-off of the frozen RTL
================================

Run W1 is ``signoff run signoff/tempest_rdo.toml -j 3 --record`` on the
layout of run F1 (the frozen RTL of commit ``14583c5`` through the flow of
``b351a5c``), with the configuration of commit ``b351a5c``: both modes, at
SS, TT and FF, on the sign-off's own extraction. It started at 07:20 and had
run for about two and a half hours when the session had to end, with the
kit's deck on 34 of its 120 windows and the checks ``mutants``,
``gatesim``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``goals`` and ``record`` not yet reported. Stopping the session stopped the
run, so it gave no verdict and wrote no ``runs/signoff.csv``. The next whole
run is on the layout of the current flow (run F3 below).

Results
-------

=============  ===========================================================
check          result in W1
=============  ===========================================================
lock           pass
design         pass (14 of 14)
bench          pass (16 of 16, ``bench_ctu_cycles`` 4,425)
coverage       pass (3 of 3)
size           pass
structure      pass (one listed latch, 12 listed unread inputs)
crossings      pass (7 of 7)
equiv          pass (final netlist against the synthesized one)
rtl            fail: 554 of 34,256 registers' next states differ from the
               RTL (154 in ``u_cost.u_pass``: ``best``, ``winner_c``,
               ``lane_valid_b``; the rest undecided or unpaired)
placement      pass
macros         pass (11 of 11)
grid           pass (7 of 7)
routing        pass (6 of 6)
antenna        not applicable (the kit has no antenna rules)
power          pass (87.9 mW in the cells on the workload at TT, and the
               memories' 12.8 mW as the specification gives)
ir             fail: VDD 8.1 % (57 mV), VSS 16.4 % (115 mV), limit 3 %
lvs            pass (7 of 7)
drc            not finished (34 of 120 windows)
corners        pass (11 of 11)
parasitics     pass (3 of 3)
slack          fail: setup in func at SS by 0.05 ps, hold in shift at SS,
               TT and FF by up to 222 ps (below)
electrical     fail: 49 ports without a buffer (below)
others         not reported before the stop (listed above)
=============  ===========================================================

Timing
------

Worst slack of each mode and corner, in ps, from the sign-off's timing
reports:

======  ======  ========  ======================================  ========  ===========================================
mode    corner  setup     setup endpoint                          hold      hold endpoint
======  ======  ========  ======================================  ========  ===========================================
func    SS      -0.05     ``u_recon_port.u_out_gate.u_icg/ENA``   +26.9     ``u_ref.u_window.stage_line[701]/SI``
func    TT      +134.1    ``u_seq.u_orig.load_count[1]/D``        +14.2     ``u_apb.hold_wdata[8]/D``
func    FF      +199.1    ``u_seq.u_orig.orig_ready/D``           +8.0      ``u_above.in_data_q[31]/D``
shift   SS      +4,545    ``u_apb.prdata_q[31]/SI``               -221.8    ``u_apb.u_request_sync.stage1/D``
shift   TT      +4,635    ``u_apb.prdata_q[31]/SI``               -207.9    ``u_apb.u_request_sync.stage1/D``
shift   FF      +4,679    ``u_apb.prdata_q[31]/SI``               -201.9    ``u_apb.u_request_sync.stage1/D``
======  ======  ========  ======================================  ========  ===========================================

The functional setup miss is one endpoint by 0.05 ps, from the input
``pred_ready`` to the enable of the east port's clock gate, which the flow's
own extraction had met by a few ps.

The 42 hold misses in shift mode are the functional crossings from ``pclk``
into ``clk``: the request toggle into its synchronizer and the held address,
data and strobes into the core side's capture registers. In functional mode
the constraints false-path hold between the two clocks, which are
asynchronous. The shift constraints time both clocks in step and had no such
exception, so these paths were timed as if they were synchronous, although
in shift the scan enable selects the scan input of every flip-flop and the
functional data is never captured. No scan chain runs from ``pclk`` to
``clk`` registers (chain 0 ends on the ``pclk`` registers behind its lockup
latch), so the same exception in the shift constraints removes no scan path.

Electrical
----------

``port_buffers`` failed: 49 ports meet logic with no buffer between, mostly
the APB inputs (straight into the enable muxes of the bridge's hold
registers), the reset-gated ``*_ready`` and ``*_valid`` outputs (the AND gate
of review finding R2 drives the pin), and ``presetn`` into its
synchronizers. The flow placed no port buffers. Slew, capacitance and
fanout passed, the scan enable's 178 slew misses of run X1 included.

Fixes checked after W1 (runs F2 and F3)
---------------------------------------

The flow now buffers every port in the placement stage, the shift
constraints carry the hold exception above (commit ``be8cd30``), and the ECO
stage repairs hold to 12 ps instead of 6 (commit ``e818c37``). F2 had the
first two changes and F3 all three, each a full run from synthesis to GDS
in a build folder of its own, judged by ``signoff run --only
electrical,slack`` with the [files] of that folder and the changed shift
constraints:

=========================  ===============  ===============  ===============
figure (ps)                W1 (layout F1)   F2               F3
=========================  ===============  ===============  ===============
func setup, SS             -0.05            +6.3             +2.8
func hold, FF              +8.0             -0.6             +5.7
shift hold, SS             -221.8           +26.7            +31.2
shift hold, FF             -201.9           -0.6             not reported
ports without a buffer     49               0                not reported
ECO cells added            3,211            (not recorded)   3,911
=========================  ===============  ===============  ===============

F3's check had timed the functional mode at every corner (setup at least
+2.8 ps at SS, hold at least +5.7 ps at FF) and the shift mode at SS when
the session ended, so its shift mode at TT and FF and its electrical check
were not reported. F2's remaining miss was two endpoints at FF, from the input ``orig_ctu_y[6]``
to its capture register, where the flow's extraction had read 6.4 ps of
hold slack. On F3 the views and their checks were run again (run V2): the
Liberty models are within 0.90 ps of the extracted netlist, and the
two-instance stack meets the link with 29.8 ps of setup at SS (models and
flat timing within 3.2 ps), where F1's stack missed by 33.0 ps. The port
buffer now drives the ``above_in_ready`` pin in place of the reset gate.

IR drop
-------

Both rails miss the 3 % limit. The drop rises from the north to the south
edge on both rails (VDD from about 15 to 57 mV, VSS from about 55 to
115 mV), and on VSS no cell sees less than 41 mV, about twice VDD's drop
everywhere. The worst points are in the southeast, at the node memory and
the spine's branch buffers beside it. The cause was not found in this run.
The asymmetry between the rails points to the supply mesh's connections
rather than to the bump sites, which sit on every M9 strap of each rail.

CI (C4)
-------

``.ci/run`` on a clean clone of commit ``5241584`` with an empty ``HOME``
passed in about 24 minutes, beside run W1 on the same machine: model tests,
``lock``, ``design``, ``bench`` (12 runs, ``bench_ctu_cycles`` 4,425),
``coverage`` (100 % of lines, 99.7 % of branches) and ``mutants`` (30 of
30, 18 of 20 in control logic), the flow through global placement, the
equivalence proof, the floorplan check and its failing-input test, and the
early sign-off. An earlier rehearsal on commit ``b351a5c`` failed in the
floorplan check, which still wanted signal layers from M1; commit
``beaeb61`` changed the check to M2.

Own checks on F3 (K3)
---------------------

On F3 the four-state reset check and the turnaround check pass as on F1
(they run on the RTL), the scan shift passes through all eight chains of
F3's final netlist, utilization is 58.3 % placed and the SLVT share 0 %.
The clock check reads 386.2 ps of insertion at the clock tree stage, against
379.4 ps for F1 and the limit of 350 ps, with 52.0 ps of skew.
