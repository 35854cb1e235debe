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

``clk``, ``pclk``, ``rst_n``, ``presetn`` and the APB pins sit at the southwest
corner, where the chip's clock tree drops for all four instances. ``clk`` runs at
1.0625 GHz and ``pclk`` at 200 MHz, asynchronous to each other. Both resets are
asserted asynchronously and released inside the macro through two-stage
synchronizers.

After a core reset, restart the instance at the start of a CTU row, send the
above lines of that row again, write the configuration, and set
``CTRL.ENABLE``. The partner and the stream senders must be reset with the
core. An APB reset alone leaves the core running with its configuration.

In scan shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]``.

Streams
-------

The west edge takes the original samples and the merge predictions from motion
compensation, the east edge exchanges prediction, residual and reconstruction
with the transform-reconstruction partition and sends the decision records to
the entropy coder. Their formats and orders are in the interface document. The
partner must return each PB's reconstruction in the order the PBs were sent,
and should start it 16 cycles after the PB's last prediction word to keep the
throughput of 4,096 cycles a CTU.

The reconstruction is the search's estimate
-------------------------------------------

Each depth of the search keeps its own reconstruction. Where the decided tree
mixes depths, the residual sent east and the lines passed to the right and to
the instance below are not the picture that a decoder rebuilds. The SoC's
encoding loop must code the decided tree again downstream, and only that pass
produces the reference picture.

Hand-off views
--------------

The GDS, LEF abstract, Liberty models at SS, TT and FF, the netlist, SPEF and
SDC are built from the signed-off database by the Makefile. Their status is in
the README.
