Hand-off views of layout F6
===========================

Run V3 is ``make views`` on layout F6 (the flow of commit ``0b3a172`` on the
RTL of commit ``14583c5``), from commit ``e1c3b16``, with the final database
copied into a folder of its own and named by ``VIEWS_FROM``. It took
5 min 38 s on three threads:

============================  ========
step                          seconds
============================  ========
model, SS                     90
model, TT                     75
model, FF                     56
abstract, netlists, SPEF      19
abstract checked and opened   18
constraints, 2 modes x 3      54
GDS                           22
============================  ========

The views name layout ``def-sha256:4df2f71219982830``, the hash of F6's final
DEF. A second build of the same database into another folder took 5 min 4 s
and gave the same bytes in all 15 files, the GDS included. The three models
equal those of run K6 beyond their first line, and the SPEF equals K6's. The
sign-off's ``rebuilt`` check (``--only rebuilt``, own folder) passed 5 of 5
items on the committed copies.

The abstract
------------

The router's abstract of the block, as written for K6, listed the implant
layers (LVTN, LVTP, RVTN and RVTP, 95,630 rectangles) as obstructions, and
its bloated metal obstructions covered 1,000 of the 1,007 signal pins on
their own layers and all 58 supply straps on M9. Its option that closes each
occupied layer instead covers every pin. Neither leaves a pin open in the
LEF's meaning, so ``flow/abstract_lef.py`` now keeps the router's pins, closes
M1 to M8 over the die, and cuts a notch at each signal pin, the pin grown by
the layer's minimum spacing on its inner sides, with ``DESIGNRULEWIDTH`` at
the layer's minimum width. M9 is left open for the supply pins.

================================  =======================  ==========
figure                            router's abstract        handed off
================================  =======================  ==========
size                              5.3 MB                   206 kB
obstruction layers                M1 to M9 and four        M1 to M8
                                  implant layers
signal pins under an              1,000 of 1,007           0
obstruction of their layer
supply straps under one           58 of 58                 0
pin access in OpenROAD,           no access point for      every pin
instances on the grid             ``above_in_data[14]``
================================  =======================  ==========

The script reads the final GDS, with each wire's net, and stops where a notch
holds metal of another net or where metal wider than the minimum lies near
the die edge. On F6 it found neither. Given 0.03 um more margin, it stopped
as it should:

    abstract: 20 notches on M4 hold metal of another net, such as apb_paddr[4], apb_pprot[1], apb_prdata[24], apb_prdata[4]

The cause is the corner group, where a pin's neighbor on the other layer
routes on the pin's layer one track away (``apb_paddr[3]`` 0.024 um from
``apb_paddr[4]``). A margin of the layer's wide-metal spacing (0.072 um)
would have hidden such wires, which is why the notch takes the minimum
spacing and the obstruction the minimum width.

A trial in OpenROAD (pin access and detailed routing of a top with two
instances, 34 nets to both sides and across the link) found an access point
for every pin of an instance placed on the kit's track grid and routed all
34 nets with no violation when the instances stood 198.336 um apart. Abutted
at the die height of 198.180 um, which is not a multiple of 0.192 um, pin
access stopped on the upper instance (``No access point for u1/clk``), whose
west and east pins stand 36 nm off the grid of M4 and M6. The abstract that
closes every occupied layer also routed cleanly there, because that router
does not treat an obstruction over a pin as closing it. Nothing else read
the abstract.

The pin table (``flow/pin_table.py``) has 1,065 shapes of 1,009 pins, and
agrees with the abstract on every name, side, layer and offset. Every signal
pin lies on the kit's track grid. The script stopped on a DEF cut short
("lacks its units, die area or pins") and on one with ``above_in_data[0]``
moved 8.1 um into the die ("is off the die edge").

The other views
---------------

The logical netlist leaves out 7,688 taps, 84,312 fill cells and 93,799 decap
cells, which the physical netlist keeps with the supply connections. Each
mode's constraints, read at each corner and written out, equal the
constraints that the sign-off timed in run W5 (``effective.sdc`` of each mode
and corner) in every line and value, once the reference register of the port
budgets is set aside. That register is chosen on each extraction and
differed (for example ``u_ref.g_pair[1]...`` here against
``u_ref.g_window[1]...`` in W5 at SS). The GDS equals F6's final GDS with
the two memory cells given their outline, 756 and 335 pin shapes and names
from the kit's LEFs.

The model sessions report the mean ``clk`` arrival at the port registers,
324.6 ps at SS, 264.8 ps at TT and 233.9 ps at FF, against 339.5 ps at SS in
W5's clock check, which keeps the input driver and its own extraction.

Model checks
------------

``make liberty``, ``make stack`` (with ``STACK_THREADS=3``), ``make
liberty-test`` and ``make stack-test`` ran on these views. Each passed, with
K6's figures:

======================================  ===============  =====  ===============
figure                                  SS               TT     FF
======================================  ===============  =====  ===============
models against netlist, setup, largest  -6.01            -4.14  -3.12
models against netlist, hold, largest   -0.01            +0.01  -0.01
clock-to-output, late, largest          +0.73            +0.98  +0.49
clock-to-output, early, largest         -0.50            -0.39  -0.31
stack, setup, models / flat             +52.0 / +52.4    --     +442.5 / +442.8
stack, hold, models / flat              +216.9 / +217.1  --     +84.0 / +84.3
stack, models against flat, largest     1.6              --     1.4
======================================  ===============  =====  ===============

All figures are in ps. The largest model difference each time is the setup
of ``recon_valid``, and there are 534 setup, 530 hold and 460 clock-to-output
arcs at each corner. Both tests failed the check on each of their damaged
inputs (four each), with the reasons that they expect.

Not run
-------

The whole sign-off was not run, nor its ``macros`` check from a top, which
is where a LEF is compared with its layout. No DRC, LVS or density run was
made on the hand-off GDS. The abstract was read by OpenROAD only, and the
models by OpenSTA only. The column pitch of 198.336 um was tried with two
instances and 34 nets, not with four and every pin.
