Integration notes
=================

Tempest-RDO is delivered as a hard macro, ``tempest_rdo``, that you place four
times in a column of the SoC, one instance per wavefront CTU row. The die is
295.056 x 198.144 um. The hand-off views come from layout L15, release 1.4,
whose whole sign-off W19 failed on the gate-level, power and IR drop checks
(see the README). The figures on this page come from layout L14 and its
views as built and checked in W17, the whole sign-off of release 1.3 (run
record *Release 1.3: CTUs within 4,096 cycles at every partner latency*),
unless another run is named. On L15, K19 gave 0.77 ps between the models
and the extracted netlist, 338.9 ps of insertion with 58.3 ps of skew at
SS, and a stack link of +82.3 ps of setup at SS and +147.4 ps of hold at
FF from the models, which differ from flat timing by up to 13.0 ps.

Views
-----

``make views`` writes every view of the final layout into
``build/flow/views/`` in about six minutes on three threads. It then copies
the abstract, the three timing models and the pin table into ``views/`` at
the top of the repository, where they are committed, and says which of them
changed. The sign-off's ``rebuilt`` check holds the committed copies to the
ones just built. Each committed file names its generator and the layout that
it comes from, by the first 16 hex digits of the SHA-256 of the final DEF
(``def-sha256:6dfbd1ba84d75f37`` for L15). Two builds of the same layout give
the same bytes in every view.

=================  ================================  ==============================================
view               file in ``build/flow/views/``     how it is made
=================  ================================  ==============================================
GDS                ``tempest_rdo.gds``               the final GDS, with the cells' layouts merged,
                                                     and each memory given the outline and pins of
                                                     the kit's abstract (see Memories)
LEF abstract       ``tempest_rdo.lef``               the router's abstract, opened at every signal
                                                     pin (see Abstract); committed
timing models      ``tempest_rdo_ss.lib``,           one session a corner with only that corner's
                   ``tempest_rdo_tt.lib``,           libraries loaded, on parasitics extracted from
                   ``tempest_rdo_ff.lib``            the routed wires, with the functional
                                                     constraints less their input drivers;
                                                     committed
pin table          ``tempest_rdo_pins.tsv``          every pin shape of the final DEF with its
                                                     direction, side, layer and offset; committed
netlists           ``tempest_rdo.v``,                without the taps, fill and decap cells, and with
                   ``tempest_rdo_physical.v``        them and the supply connections
parasitics         ``tempest_rdo.spef``              the flow's extraction of the routed wires, with
                                                     coupling counted to ground
constraints        ``tempest_rdo_func_ss.sdc`` to    each mode's constraints read on the built tree
                   ``tempest_rdo_shift_ff.sdc``      in a session of each corner, as the sign-off
                                                     reads them, and written with every name resolved
=================  ================================  ==============================================

The kit has one set of extraction rules, so one SPEF serves SS, TT and FF.
The constraints are in ps and fF. The sign-off picks each port budget's
reference register afresh on its own extraction, which can be a neighbor of
the one in these files. In W12, on layout L11d, every other line and value
of the six files equalled the constraints that the sign-off timed, once the
units (ns in the sign-off's files) and the order of lines are set aside, as
a comparison by a script that is not kept found (run record *Release 1.1:
the outline on the track grid*). That comparison was not repeated on L14.

Each model holds, for every timed port, setup and hold (setup alone for the
two resets, whose hold is a false path), clock-to-output, and the input
capacitance. Of the 547 inputs, 532 are timed. ``clk`` and ``pclk`` carry
the clock tree paths instead, ``scan_en`` is held at 0 in functional mode,
and 12 APB inputs are never read (``apb_paddr[1:0]``, ``apb_pprot``,
``apb_penable`` and ``apb_pwdata[31:26]``). All 460 outputs have
clock-to-output arcs. ``make liberty`` times every port from each model and
from the extracted netlist, and in W17 (own checks K17) the two agreed
within 0.73 ps (the latest clock-to-output of ``pred_valid`` at SS, where the
model gives 0.73 ps more than the netlist), against a limit of 10 ps.

Abstract
~~~~~~~~

The abstract gives the size, ``CLASS BLOCK``, every pin with its layer and
rectangle, and obstructions. VDD and VSS are pins on M9, the top supply
layer, 29 straps each. M1 to M8 are obstructed over the whole die except for
a notch at each of the 1,007 signal pins, which is the pin grown on its inner
sides by the layer's minimum spacing (0.024 um on M4 and M5, 0.032 um on M6
and M7). Each obstruction has ``DESIGNRULEWIDTH`` set to the layer's minimum
width, so a wire that reaches a pin from outside the die needs only the
minimum spacing to it. M9 is open apart from the supply pins. Reach each
signal pin on its own layer from outside the die edge, because the layer
above it is closed.

The abstract is checked against the final GDS as it is written. No notch
holds metal of another net, and no metal wider than the minimum lies near
the die edge, which is what ``DESIGNRULEWIDTH`` states. The router's own
abstract, which this replaces, covered 1,000 of the 1,007 signal pins and all
58 supply straps with obstructions of their own layers, and listed the
implant layers as obstructions.

Memories
~~~~~~~~

The kit gives the two memories, ``fakeram_256x128`` (six instances) and
``fakeram7_128x64`` (one), as abstracts only: a LEF with the outline, the pins
on M4 and obstructions on M1 to M4, and a typical Liberty view. In the GDS
each memory cell therefore holds its outline on the boundary layer (100/0)
and its pin shapes and names on the pin and label datatypes of M4. The bit
cells, periphery, the memory's own metal and vias on M1 to M4, and its
devices are left out, so a DRC, LVS or density run on this GDS sees the
memories as empty boxes. Merge the memory vendor's layouts before tape-out.

Pins
----

The pin table lists every pin shape, sorted by side and offset. Offsets are
in um from the southwest corner of the die to the shape's center, along y on
the west and east sides and along x on the north and south sides and for the
supply straps.

=================  =====  =====  ==================  ======
group              side   layer  offset (um)         shapes
=================  =====  =====  ==================  ======
``clk``            west   M6     4.112               1
``apb_*``          west   M4/M6  4.284 to 21.008     88
``pclk``           west   M4     21.180              1
``presetn``        west   M6     21.392              1
``rst_n``          west   M4     21.564              1
``scan_*``         west   M4/M6  21.776 to 24.848    17
``merge_*``        west   M4     27.228 to 104.604   133
``orig_*``         west   M4     105.180 to 193.692  152
``decision_*``     east   M4/M6  4.380 to 30.032     66
``recon_*``        east   M4/M6  30.396 to 81.296    130
``pred_*``         east   M4/M6  81.708 to 193.788   285
``above_in_*``     north  M5/M7  126.252 to 165.648  66
``above_out_*``    south  M5/M7  126.252 to 165.648  66
VSS                top    M9     4.660 to 284.660    29
VDD                top    M9     9.660 to 289.660    29
=================  =====  =====  ==================  ======

Every signal pin lies on the kit's track grid counted from the macro's own
origin (M4 and M5 at 0.012 um plus multiples of 0.048 um, M6 and M7 at
0.016 um plus multiples of 0.064 um).

The column
----------

The instances abut north to south at the die height, 198.144 um, with no gap.
Each ``above_in_*`` pin of an instance sits at exactly the x offset of its
``above_out_*`` twin on the same layer, so the south link of one instance
meets the north link of the instance below without routing.

Place the column's origin, the southwest corner of the lowest instance, at
x and y multiples of 0.192 um from the origin of the chip's track grid.
0.192 um is the common pitch of the M4 and M5 tracks (0.048 um) and the M6
and M7 tracks (0.064 um), and the die height is 1,032 such pitches, so the
origin of every instance above lies on the same grid, and every signal pin
of every instance stands on a track of the chip. Release 1.0 had a die
198.180 um tall, whose upper instances had their side pins off the grid.

``make stack`` places four copies of the abstract this way, with the
column's origin at (19.2, 19.2) um in a top of its own, and routes them with
OpenROAD's router: the links between neighbours, and a net from the top's
edge to every west and east pin of every instance and to the outer link
pins of the top and bottom instances (3,830 nets). It fails on a pin without
an access point, a routing violation, a net without wires or a link pin
pair that does not meet. On the views of 1.1 every pin was reached and the
198 link pairs met, with no violation (runs K13 and K14). On the committed views of
1.0 the router found no access point for 2,625 pins, every west and east
pin of the three upper instances (run Q1).

The width, 295.056 um, is not a multiple of 0.192 um, and nothing in the
column needs it to be. Columns side by side cannot abut, because the west
and east pins of each are reached from the channel between them. Give each
column an origin on the 0.192 um grid, so a pitch of at least the width plus
the channel, on that grid. The M9 supply straps run the whole die height, so
the straps of abutted instances join end to end, and a bump on a strap of
its rail stays on it in every instance of the column. Across columns, a bump
row reaches the straps of a rail only where the column's x origin keeps the
straps' offsets (see Power) on the bump grid. With the 50 um bump pitch and
the 10 um strap pitch of the IR analysis, column origins that differ by a
multiple of 10 um keep every column aligned, and a pitch that is a multiple
of both 10 um and 0.192 um (for example 360 um) keeps both grids.

The link is registered on both sides and budgeted at 330 ps each way outside
the macro, counted from the mean clock arrival at the port registers. The
stack check times two instances whose ``clk`` pins are driven from one ideal
pin, from the models and flat from both netlists. In W17 (own checks K17)
the worst paths of each direction read:

=================================================  =====  ========  =========  =========
path                                               runs   check     models     flat
=================================================  =====  ========  =========  =========
``above_in_ready`` to ``above_out_ready``          north  SS setup  +169.2 ps  +169.7 ps
``above_out_valid`` to ``above_in_valid``          south  SS setup  +62.2 ps   +62.7 ps
``above_out_data[36]`` to ``above_in_data[36]``    south  FF hold   +135.9 ps  +135.9 ps
``above_in_ready`` to ``above_out_ready``          north  FF hold   +183.8 ps  +184.0 ps
=================================================  =====  ========  =========  =========

Ready runs north and data south, so these slacks bound the skew between the
``clk`` pins of two adjacent instances: the lower instance's clock may arrive
at most 162.7 ps after and 103.7 ps before the upper one's (at SS, from the
models; the hold slacks at FF bound it less). The ready handshake runs
through both instances, so its two ports, ``above_in_ready`` and
``above_out_ready``, keep 100 ps more than the other link ports outside the
macro (430 ps each way) in the constraints of every stage and of the
sign-off. The south link outputs (``above_out_*``) keep another 180 ps inside
their budgets in the flow's routed repair, because ``above_out_valid`` passes
the core reset's gate, whose clock-to-output had met its own budget while the
stack missed by 24.7 ps (run K13). A new layout must still pass the stack
check.

The macro holds only three CTU lines of the row above. The bottom instance's
south link must therefore feed a line store in the SoC that holds a whole CTU
row of lines (64 samples a CTU), and that store drives the top instance's north
link when the top instance reaches the next row. A direct ring from the bottom
instance to the top one deadlocks, because the top instance needs those lines
about a whole picture row later than they are made. The line store may present
lines late and with gaps, and it may hold ``above_out_ready`` low. Every CTU
sends its line, including those of the last picture row, which the store can
drop.

For every CTU row r > 0 that an instance codes, its north link must deliver
exactly ``PIC_WIDTH`` lines of row r - 1 in CTU-column order, and nothing for
row 0.

Clock, resets and APB
---------------------

``clk``, ``pclk``, ``rst_n``, ``presetn``, the APB pins and the scan pins stand
on the west edge at its south end, from y 4.1 to 24.8 um, with ``clk``
southernmost. That is the southwest corner, where the chip's clock tree drops
for all four instances, and the west edge stays reachable when the instances
abut. ``clk`` runs at 1.0625 GHz and ``pclk`` at 200 MHz, asynchronous to
each other. Both resets are asserted asynchronously and released inside the
macro through two-stage synchronizers.

The models give the macro's clock insertion from the pin, at an ideal
transition there, and the views' sessions report the mean arrival at the
port registers, from which every port budget counts:

======  ======================  ================  =====================  =================
corner  ``clk`` to registers,   ``clk`` mean at   ``pclk`` to registers  ``pclk`` mean at
        shortest to longest     port registers                           port registers
======  ======================  ================  =====================  =================
SS      233.2 to 316.0 ps       269.5 ps          48.0 to 52.7 ps        50.4 ps
TT      188.6 to 253.0 ps       217.3 ps          35.4 to 39.1 ps        37.4 ps
FF      165.7 to 223.6 ps       191.0 ps          28.3 to 31.5 ps        30.1 ps
======  ======================  ================  =====================  =================

Balance the chip's tree so that each instance's ``clk`` pin, plus the mean
latency of its corner, arrives with the chip's registers that exchange data
with it. The stream budgets then hold as specified, and the skew between
adjacent instances stays within the link's window above. The insertion rises
along the models' tables as the transition at the pin grows. These figures
come from the views of layout L14, which W17 rebuilt from commit
``8bd6c3f`` with the same bytes as the committed ones. The clock check reads
336.8 ps from the pin to the latest sink at SS on L14, and 54.6 ps of skew,
against the specification's limit of 350 ps (specification, Insertion and
skew). The sign-off's ``clocks`` figures, 304.1 ps of
latency and 53.9 ps of skew at SS in W17, read lower, because they take the
mean of the early and late arrival on the sign-off's own extraction.

A core reset of any instance needs the whole column restarted with it, from
the start of the picture: every instance, the line store, the partners, the
stream senders and the receivers of the records. Then write the configuration
of every instance and set ``CTRL.ENABLE``. An APB reset alone leaves the core
running with its configuration.

In scan shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]``.

Timing the column from the models
---------------------------------

Setup and hold arcs already contain the macro's 5 % derate, and the
clock-to-output arcs contain none. Derate the model cells at the top like any
other cell, and do not exempt them, or clock-to-output reads about 5 %
optimistic.

The reset pins carry setup arcs against ``clk`` and ``pclk`` that include the
clock latency inside the macro. The macro's own constraints bound the resets
with a maximum delay that ignores clock latency, so a top that does the same
reads the models looser than the macro is, by that latency.

Power
-----

The macro's supply pins are its M9 straps, 1.6 um wide, running the height of
the core: VSS at x = 4.66 um plus multiples of 10 um and VDD at x = 9.66 um
plus multiples of 10 um. M8 carries straps of the same width and pitch across
the core, and the macro routes no signal above M7. Connect the straps to the
chip's bumps or to the top-level mesh from above.

The macro's static IR drop, 1.52 % on VDD (10.6 mV) and 1.54 % on VSS at TT
on the workload's 114.9 mW (run W17, layout L14), assumes that each rail is fed at bump
sites on a 50 um pitch, the rails offset by 25 um. VDD is fed on the strap at
x = 39.66 um plus multiples of 50 um and VSS at x = 14.66 um plus multiples of
50 um, each at y = 25, 75, 125 and 175 um, and each bump's 16 um pad feeds
five points 4 um apart along its strap. A sparser bump pitch raises the drop.
The drop in the chip's own grid, from the supply to these bump sites, adds
to the macro's share, which the specification limits to 3 %.

Streams
-------

The west edge takes the original samples and the merge predictions from motion
compensation, the east edge exchanges prediction, residual and reconstruction
with the transform-reconstruction partition and sends the decision records to
the entropy coder. Their formats and orders are in the interface document. The
partner must return each PB's reconstruction in the order the PBs were sent,
and should start it no later than 16 cycles after the PB's last prediction
word. With a partner at 16 cycles a CTU of the present RTL takes 3,790 cycles
on the workload, 3,774 on the second no-skip case, 3,818 where CTUs of 85 and
1 records alternate, and 3,909 at and after CTUs on the picture's right or
bottom edge in the testbench's figure, against the specification's 4,096
with early skip off. With early skip off and a partner that starts every
return a fixed 1 to 16 cycles after a PB's last word, no case that the
testbench or run Y7 tried took more than 4,033 cycles. Those cases include
edge and corner CTUs, every last width and height of 8 to 64 samples, and
the worst order of records, a CTU of every node after one of the fewest.
With early skip on, which the limit leaves free, the ``border`` case takes
4,054 cycles with a partner at 16. The hand-off views in ``views/`` come
from layout L15 of this RTL (see the README for which commit each figure
comes from).

That figure, and every cycle figure of the specification, holds only while
the streams keep up with the macro. The merge stream must offer a word in
every cycle in which the macro can take one, the partner must keep
``pred_ready`` high, the entropy coder must take a record in every cycle in
which one is offered, and the instance below (or the SoC's line store) must
take each line on ``above_out`` at once. Every stall of these adds to a CTU's
time, as the testbench's runs by hand show (``tb/README.rst``):

===========================================  =================================
condition                                    cycles a CTU
===========================================  =================================
none                                         3,790 workload, 3,818 alternating
south link held 300 cycles at each CTU end   4,082 workload, 4,110 alternating
block 3's return 300 cycles late             4,092 workload, 4,120 alternating
partner starting 32 cycles after a PB        4,599 to 4,702 over the cases
one return gap in eight                      up to 3,985 over seeds 1 to 4
===========================================  =================================

A partner that starts its returns sooner than 16 cycles does not always
shorten a CTU, but it keeps every CTU within 4,096 cycles, as above. The
interface allows a return to start in the cycle after the PB's last word, and
with such a partner the workload run takes 3,687 cycles.

Pictures that are not a whole number of CTUs
--------------------------------------------

Write ``PIC_SIZE`` in CTUs, rounded up, and ``PIC_LAST`` with the width of the
last CTU column and the height of the last CTU row in units of 8 samples, less
one. For an 8K picture of 7,680 x 4,320 samples that is 120 x 68 CTUs and
``PIC_LAST`` = 0x0003_0007 (64 samples wide, 32 lines high). Send edge CTUs
whole, padded as your encoder pads the picture. The macro splits every node
that crosses the edge and sends no record for a node beyond it, so every
decided tree can be coded.

The reconstruction is the search's estimate
-------------------------------------------

Each depth of the search keeps its own reconstruction. Where the decided tree
mixes depths, the residual sent east and the lines passed to the right and to
the instance below are not the picture that a decoder rebuilds. The SoC's
encoding loop must code the decided tree again downstream, and only that pass
produces the reference picture.

Figures that rest on the memories' models
-----------------------------------------

The kit's memories have a typical Liberty view only, which the constraints
derate by 10 % early and late at every corner, and no layout. The following
figures are therefore estimates as far as the memories go:

* every timing figure of a path to, from or through a memory, at SS and FF
  above all, and the internal slack behind the models' minimum period;
* the clock insertion to the memory clock pins and the skew over them, whose
  load comes from the typical view;
* the power of 114.9 mW at TT on the workload (W17), of which 33.8 mW is the
  memories': 21.0 mW from their typical Liberty views, about 3.0 mW an
  instance, and 12.8 mW that the specification adds for them (2.0 mW for
  each 256x128 and 0.8 mW for the 128x64); and the IR drop, which feeds the
  memories as black boxes with that power;
* DRC, LVS and density on the GDS, where the memories are empty boxes.

No port arc of the models runs through a memory, because every port is
registered inside the macro.
