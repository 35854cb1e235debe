Integration notes
=================

Tempest-RDO is delivered as a hard macro, ``tempest_rdo``, that you place four
times in a column of the SoC, one instance per wavefront CTU row. This page
says how to connect the column, the clock and resets, and the streams around
it.

The column
----------

The instances abut north to south. Each ``above_in_*`` pin of an instance sits
at exactly the x offset of its ``above_out_*`` twin, so that the south link of
one instance meets the north link of the instance below without routing. The
link is registered on both sides and budgeted at 330 ps each way.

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
abut, whereas the south edge of an upper instance touches the one below. ``clk`` runs at
1.0625 GHz and ``pclk`` at 200 MHz, asynchronous to each other. Both resets are
asserted asynchronously and released inside the macro through two-stage
synchronizers.

After a core reset, restart the instance at the start of a CTU row, send the
above lines of that row again, write the configuration, and set
``CTRL.ENABLE``. The partner and the stream senders must be reset with the
core. An APB reset alone leaves the core running with its configuration.

In scan shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]``.

Power
-----

The macro's supply pins are its M9 straps, 1.6 um wide, running the height of
the core: VSS at x = 4.66 um plus multiples of 10 um and VDD at x = 9.66 um
plus multiples of 10 um. M8 carries straps of the same width and pitch across
the core, and the macro routes no signal above M7. Connect the straps to the
chip's bumps or to the top-level mesh from above. The macro's IR drop was
analyzed with each rail fed at bump sites on a 50 um pitch, the rails offset
by 25 um (VDD on the strap at x = 39.66 um plus multiples of 50 um, VSS at
x = 14.66 um plus multiples of 50 um, each at y = 25, 75, 125 and 175 um),
and the drop inside the macro adds to that of the chip's own grid.

Streams
-------

The west edge takes the original samples and the merge predictions from motion
compensation, the east edge exchanges prediction, residual and reconstruction
with the transform-reconstruction partition and sends the decision records to
the entropy coder. Their formats and orders are in the interface document. The
partner must return each PB's reconstruction in the order the PBs were sent,
and should start it 16 cycles after the PB's last prediction word. With that
partner a CTU takes 4,425 cycles on the workload, above the specification's
4,096 (see the README).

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

Hand-off views
--------------

``make views`` writes the hand-off views of the routed database into
``build/flow/views/``: the GDS, the LEF abstract, the pin placement, timing
models at SS, TT and FF, the netlist, its SPEF and the SDC. Each timing model
is written in a session that loads only its own corner, from the functional
constraints without their input drivers, because a model written with several
corners loaded or with the drivers in place misstates clock-to-output and
hold. ``make liberty`` checks each model against the extracted netlist, and
``make stack`` times two abutted instances from the models and flat from
both netlists. Their figures are in the README.

Two points matter when you time the column from the models:

* Setup and hold arcs already contain the macro's 5 % derate, and the
  clock-to-output arcs contain none. Derate the model cells at the top like
  any other cell, and do not exempt them, or clock-to-output reads about 5 %
  optimistic.
* The reset pins carry recovery arcs that include the clock latency inside
  the macro. The macro's own constraints bound the resets with a maximum
  delay that ignores clock latency, so a top that does the same reads the
  models up to about 260 ps looser than the macro is.
