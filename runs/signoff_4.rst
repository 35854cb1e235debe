Whole sign-off W6 on layout L7
================================

W6 is ``make signoff`` in a clean clone of commit ``e966a14`` (RTL
``14583c5``, the flow of commit ``7b4fbcc``), beside the repository so that
the sign-off compares the locked limits. The clone rebuilt the layout from
empty at eight threads, and its final DEF equals L7's (sha256
``ae22218110c52adb``). The views were rebuilt and the sign-off ran with
``-j 6 --record``. A first start in a clone outside the repository's parent
was stopped after the ``lock`` check read N/A, and an earlier start was
stopped for the combined sequencing's layout trials (L8); neither is counted.
No other run shared the machine during the sign-off checks, apart from the
CI run C7, which started during the last 20 minutes.

Verdict
-------

The command's verdict lines are in ``runs/signoff_w6.txt`` and its figures in
``runs/signoff.csv`` (written by ``--record``)::

    SIGNOFF FAIL tempest_rdo (not signed off): 26 passed; failed: crossings,
    slack; open: goals; not applicable: frozen, antenna, levels, faults, record

The sign-off checks took 2 hours 22 minutes at ``-j 6`` with a peak of
33.7 GB of memory on the machine, and the swap file was not used.

The run failed on two checks, neither on the pending list:

* ``crossings``: synthesis now names the bits of arrays as the RTL reader
  does (run record *RTL comparison and the names of array registers*), and
  with that it names each reset synchronizer's second stage after the output
  it drives, ``rst_n_sync``, where the configuration listed ``stage2``. The
  four reset crossings were therefore unlisted. The configuration names the
  new registers since commit ``2fc9c60``.
* ``slack``: setup at SS missed by 10.7 ps on 17 of 69,664 endpoints, all of
  them behind the ``orig_valid`` input, such as ``u_seq.u_orig.write_addr[5]``.
  The repair on routed wires put six hold buffers on that path for the
  40 ps of extra hold margin at the data inputs. Its setup view, from the
  flow's session of two corners, read the port path with a budget reference
  whose late arrival lies below the one that the sign-off picks at SS alone
  (0.3324 ns), and the capture register's early arrival is 0.2635 ns, so the
  flow saw the path met. The hold margin at FF worked: every input kept its
  hold, and the worst hold at FF is +4.6 ps inside the SATD pipelines.

Figures
-------

=====  ================  ================  ================
mode   SS setup, hold    TT setup, hold    FF setup, hold
=====  ================  ================  ================
func   -10.7, +27.3      +120.8, +17.3     +193.5, +4.6
shift  +4,593.5, +27.3   +4,662.0, +17.3   +4,692.3, +4.6
=====  ================  ================  ================

Coverage was 100 % of lines and 99.7 % of branches, the mutants 30 of 30
and 18 of 20 in control logic (survivors 100 and 104, as before), the IR drop
1.51 % on VDD and 1.37 % on VSS, and the power 108.6 mW at TT on the workload.
The sign-off's clock latency, its mean of early and late arrival, was
295.7 ps at SS with 34.5 ps of skew. The goal ``die_area_um2`` passed at the
frozen 58,474 um2. The ``rtl`` check passed with no register under ``[[retimed]]``: 2,152 of
104,005 compare points rest on 20,000 random cycles. The committed views
passed ``rebuilt`` (5 of 5). The ``drc`` check passed on 120 windows of the
default draw; the two further draws of ``--seed`` were not run in this
session.

The README's picture is ``make picture_final`` drawn from L7's final DEF and
scaled to 600 pixels wide.

Own checks and the crossings again
----------------------------------

``make signoff`` then ran the own checks on the same build (K10), each
passing:

============================================  ===================================
check                                         K10 on L7
============================================  ===================================
unknown control outputs after reset           0 of 18,000 samples
turnaround to the successor's lanes           5 cycles at most, none over
scan shift, final netlist                     8 of 8 chains
utilization, placed                           58.7 % (limit 70 %)
SLVT share                                    0.0 % at placement, where the check
                                              read by default (3.1 % on L5's
                                              routed layout)
clock insertion from the pin, skew, SS        320.7 ps, 42.4 ps
Liberty models against the extracted netlist  within 3.99 ps
two-instance stack, setup at SS               +43.3 ps models, +48.5 ps flat
two-instance stack, hold at FF                +143.7 ps models, +143.9 ps flat
models against flat, largest difference       5.2 ps
============================================  ===================================

The ready handshake is no longer the stack's worst path: with its bound in
the constraints of every stage, the worst at SS is ``above_out_valid`` to
``above_in_valid``. The own checks now read the routed layout (commit
``a383a34``), so that the SLVT share counts the clock tree.

The sign-off's ``crossings`` check alone (X8, ``--only crossings``, own
folder) on the same build with the configuration of commit ``2fc9c60``
passed 7 of 7 items.

CI ran on clean clones with an empty HOME: C7 on commit ``2fc9c60`` passed
its function checks on the combined sequencing (bench with 3,928 cycles,
coverage 99.7 % of lines and 99.6 % of branches, mutants 29 of 30 and 18 of
20) and failed the floorplan check, which still held the frozen core to 52 %
of the synthesized area; C8 on commit ``c6b0474``, with the check brought to
the freeze, passed in 1,160 s.

Next
----

The port paths need the flow to see both sides of the sign-off's budget
reference: a setup margin at the data inputs and outputs during the repair
of hold on routed wires (and of setup), as the hold margin already does, so
that hold buffers stop short of the SS setup limit. The combined sequencing
(main since commit ``f84c44b``) still needs a layout that routes globally
clean (run record *Cycles a CTU*).
