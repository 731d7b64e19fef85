Floorplan
=========

The block is a 4:1 outline, long east-west. The eight coefficient banks stand in two rows of four along the
long edges, and all logic sits in the band between the rows. The floorplan script (``flow/pje/floorplan.tcl``)
derives every size below from the synthesized netlist and the macros' LEF views, and prints each figure as it
runs, so you can follow the derivation in ``build/pje/2_floorplan.log``.

Macro rows
----------

Every SRAM of the kit has its signal pins on one long edge, on Metal2. The north row is placed R0 and the
south row MX, so that all pins face the band.

============ ================================================== ============================
Row          West to east                                       Orientation
============ ================================================== ============================
North        bank 4, gap, bank 0, input channel, histogram,     R0
             bank 1, gap, bank 5
South        bank 6, gap, bank 2, channel, code table,           MX
             channel, bank 3, gap, bank 7
============ ================================================== ============================

Banks 0 to 3 take the places next to the centre, because the DC and low AC bands read them most. The macros
are found by master and instance name (``u_bank<k>``, ``u_hist``, ``u_huff_lookup``), never by a full path.
The outer banks are flush with the core's short edges. The placer moves each macro by up to one site, so that
its pins fall on the Metal2 tracks.

Channels and gaps
-----------------

A channel or gap carries its signals vertically on Metal2 and Metal4. Each signal may take half a track on each
of the two layers, so a channel needs one 0.48 um track per signal. The other half of the tracks is left for
read-bus bits that come down from Metal5 and for the grid.

================================ ================================ ======= ========
Crossing                         Signals                          Count   Width
================================ ================================ ======= ========
North channel, by the histogram  ``s_axis_*``, ``clk``, ``rst_n``    69    33.12 um
South-west channel               ``m_axis_*``, ``scan_*``           109    52.32 um
South-east channel               ``ahb_*``, ``hclk``, ``hresetn``    88    42.24 um
Gap between inner and outer bank read data of the outer bank         64    30.72 um
================================ ================================ ======= ========

The south row then needs 4 x 784.48 + 416.64 + 52.32 + 42.24 + 2 x 30.72 = 3710.56 um, and the north row
4 x 784.48 + 419.95 + 33.12 + 2 x 30.72 = 3652.43 um. Five sites (2.40 um) are added for the snapping of the
macros to the site grid, so the rows need 3712.96 um. The histogram with its channel, and the code table with
its two channels, are centred between the inner banks. Any width beyond the rows' needs stays beside them as
rows for logic, next to the classifier.

Gaps and channels hold no rows. Rails there would meet no TopMetal1 strap, and the space is kept for vertical
wiring. Rows within 5.04 um of a macro are cut as well, which keeps cells off the macro edges.

To see how much of each layer the router used in every gap and channel of a routed run, run
``scripts/channel_use.tcl`` in the layout tool with ``RUN_DIR`` set to the run. It finds the regions from the
macros and the rows, and prints the wire, the track capacity, the use and the nets crossing for each layer.
The channel use record gives the figures of run lead1.

Outline
-------

The outline was fixed at RTL freeze, sized for a starting utilization of 46% on a 4:1 die. The core is
3853.44 x 952.56 um, and the die adds a margin of 7.56 um on each side, which gives 3868.56 x 967.68 um
(3,743,528 um2). The floorplan keeps this outline whatever the cell area does, and stops if the rows need
more than the core's width. The core is 140.48 um wider than the 3712.96 um that the rows need.

The starting utilization is the synthesized standard-cell area, with every flop counted at its scan twin's
size, over the core area less the macro footprints (2.249 mm2). A change of cell area shows as a change of
utilization, which the floorplan prints against the 46% target. ``make check_floorplan`` fails when it is
more than one point away. Run lead1 had 0.653 mm2 of cells, which gives 45.9%.

Pins
----

The north edge carries ``s_axis_*``, ``clk`` and ``rst_n`` over the input channel. The south edge carries
``m_axis_*`` and ``scan_*`` over the south-west channel, and ``ahb_*``, ``hclk`` and ``hresetn`` over the
south-east channel. Pins are on Metal2 and Metal4, one track apart, and the short edges carry none.

Power grid
----------

============ ============= ================================================ =========================
Layer        Direction     Shapes                                           Joins
============ ============= ================================================ =========================
Metal1       horizontal    rails under every row, 0.44 um                   TopMetal1, by via stacks
Metal5       horizontal    pairs of 1.8 um straps every 30.24 um over       SRAM Metal4 pins, TopMetal1
                           each SRAM
TopMetal1    vertical      pairs of 2.2 um straps every 75.6 um, the        Metal1, Metal5
                           block's supply pins
============ ============= ================================================ =========================

Each SRAM's ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``. The Metal5 straps take about
15% of the Metal5 tracks over a strip. TopMetal2 carries nothing, since it belongs to the chip.

Note that the band has no Metal5 straps. The grid builder takes every rail between two Metal5 straps that run
parallel to it for an unfed channel and stops (PDN-0179), so the band is fed from TopMetal1 through the via
stacks alone. The sign-off run route-3 measured a static drop of 0.050% on VDD and 0.052% on VSS.

Scan
----

After the macros and pins are placed, and before the grid is built, every flop is rebuilt as its scan twin
(``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``, and likewise for ``dfrbpq_2``, ``dfrbp_1`` and ``dfrbp_2``)
with ``SCE`` on ``scan_en`` and ``SCD`` on the flop's own output. A flop without a twin stops the stage.

After global placement the flops are stitched into 16 chains, chain i running from ``scan_in[i]`` to
``scan_out[i]``. Each flop's clock is followed back through buffers and clock gates to its port, and a chain
holds flops of one clock only, so no chain needs a lockup latch. A flop clocked from any other source stops
the stage.

======= ======== ===================================== ============================
Chains  Clock    Ports                                 Flops in run lead1
======= ======== ===================================== ============================
0 to 14 ``clk``  ``scan_in[14:0]``, ``scan_out[14:0]`` 417 each, 405 on chain 14
15      ``hclk`` ``scan_in[15]``, ``scan_out[15]``     217
======= ======== ===================================== ============================

The flops of a clock are sorted west to east and cut into equal groups, one for each of its chains, so every
chain covers a vertical strip of the block. Within its strip a chain runs through columns 20 um wide,
alternately up and down. A chain holds at most 600 flops. When a clock has more flops than its chains hold,
every flop is still stitched, the stage says so, and ``make check_floorplan`` reports the miss.

No chain ends on a flop that samples another clock or a constant, which is a synchronizer's first stage. The
last flop that may end the chain is moved to its end instead. The chain's last output replaces the tie on its
``scan_out`` port. The flow then builds ``scan_en`` a buffer tree of its own over the flops, by location and
sized by load, and keeps repair off it. The clock gates' test enables get a second tree at the clock tree
stage, once the tree builder has placed the gates (see the flow guide, section "Nets held constant by the
modes").

The chain order is written to ``3_place.chains`` in the run folder (``build/pje/3_place.chains`` by
default). Each chain starts with a line ``chain <i> <clock> <flops>``, followed by its flops one a line in
shift order, the flop on ``scan_in[i]`` first.

Each scan port is timed against the clock of its chain. The budget is the delay outside the block, on the
input and on the output side alike.

================================================ ======== ===================== ====================
Ports                                            Clock    Functional mode       Shift mode (25 MHz)
================================================ ======== ===================== ====================
``scan_in[14:0]``, ``scan_out[14:0]``            ``clk``  3.88 ns, 40% of 9.708 16 ns, 40% of 40
``scan_in[15]``, ``scan_out[15]``                ``hclk`` 5.00 ns, 40% of 12.5  16 ns, 40% of 40
================================================ ======== ===================== ====================

In functional mode ``scan_en`` is low and the scan values are never sampled, so the budget holds only their
wiring.

Checks
------

``make check_floorplan`` holds the placed design to these rules: the starting utilization, the aspect ratio,
macro rows and orientation, keep-outs, pin sides and layers, every flop on one chain of one clock, scan enable
at every test-enable pin, and the routing and grid layers. It prints each figure and fails on any miss. Give
``CHECK_DEF=file`` to check a DEF in place of the placed database. A DEF records no routing layers, so that
line fails for a DEF.
