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

Spare cells
-----------

Once the base layers are made, a change to the block must be metal-only: connections change and spare cells
are used, while every transistor stays where it is. The block therefore carries groups of spare cells beside
its control logic, which is where changes after tape-out are expected. The spare stage of the flow places
them after global placement (see the flow guide).

Expected changes
~~~~~~~~~~~~~~~~

Each group is sized for one of the changes below, and a larger change takes cells from neighbouring groups.

=============================================== ===============================================================
Change                                          Spares it takes
=============================================== ===============================================================
New register bit with reset, on a scan chain,   the flop and the clock gate of the group, an inverter to make a
behind a clock gate with its test enable        constant one where the gate must stay open
Decode term of up to four inputs                two NAND2 and one NOR2 (an AND4), or NAND2 and NOR2 with
                                                inverters for mixed polarity
Inverted or gated enable                        an inverter, or a NAND2 or NOR2, or the AOI21 or OAI21 where the
                                                enable meets an existing term
2:1 multiplexer into a read-data or control bit the MUX2
Compare or parity bit                           the XOR2
Hold repair of the new wires                    the two delay cells, and the BUF2 where a new wire is long
Antenna repair of the new wires                 a jump to a higher layer next to the gate first, otherwise one
                                                of the two diodes
=============================================== ===============================================================

Group contents
~~~~~~~~~~~~~~

All spares are the smallest drive of their kind, because a change on a control path needs function rather
than drive. Leakage is the Liberty figure at the typical corner (1.20 V, 25 C), which the power check uses,
and at the slow corner (1.08 V, 125 C).

========== ======================== ===== ========== ============ =============
Kind       Cell                     Count Area (um2) Leakage typ  Leakage slow
========== ======================== ===== ========== ============ =============
Scan flop  ``sg13g2_sdfrbpq_1``         1      63.50      0.72 nW       3.30 nW
Clock gate ``sg13g2_slgcp_1``           1      30.84      0.42 nW       2.01 nW
NAND2      ``sg13g2_nand2_1``           2      14.52      0.16 nW       0.63 nW
NOR2       ``sg13g2_nor2_1``            2      14.52      0.17 nW       0.82 nW
AOI21      ``sg13g2_a21oi_1``           1       9.07      0.11 nW       0.44 nW
OAI21      ``sg13g2_o21ai_1``           1       9.07      0.13 nW       0.49 nW
MUX2       ``sg13g2_mux2_1``            1      18.14      0.25 nW       1.06 nW
XOR2       ``sg13g2_xor2_1``            1      14.52      0.18 nW       0.86 nW
Inverter   ``sg13g2_inv_1``             2      10.89      0.13 nW       0.61 nW
Buffer     ``sg13g2_buf_2``             1       9.07      0.18 nW       0.88 nW
Delay      ``sg13g2_dlygate4sd3_1``     2      32.66      0.80 nW       3.62 nW
Diode      ``sg13g2_antennanp``         2      10.89      0.01 nW       0.01 nW
Tie low    ``sg13g2_tielo``             4      29.03      0.23 nW       0.05 nW
Group                                  21     266.72      3.48 nW      14.79 nW
========== ======================== ===== ========== ============ =============

Cells are named for their group and kind, for example ``spare_g12_nand2_0``, ``spare_g12_mux2`` and
``spare_g12_tie_3``, and groups are numbered west to east.

Distance to the control logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change that puts a spare into a path adds two wires: from the driver to the spare, and from the spare to
the load. Each wire of length L adds the driver's delay per unit of load times the wire's capacitance. The
flow's placement estimate gives 0.189 fF/um for horizontal and 0.236 fF/um for vertical wires at the slow
corner, so 0.21 fF/um is taken. The smallest two-input gates add 5.6 ps/fF (NAND2) to 7.4 ps/fF (OAI21) at
the slow corner, averaged over rising and falling outputs, so 7 ps/fF is taken for both the old driver and the
spare. The wire resistance adds under 2 ps at 100 um and is left out. A spare at distance L from its
path then costs about 2 x 0.21 x 7 = 2.9 ps/um. The review of the plan put a MUX2 into the worst control path
of run spares-2 and timed it with the placement estimate, which slows the driver's and the spare's input
edges too. That measured about 4.0 ps/um: 0.26 ns for wires of 23 and 17 um, and 0.61 ns for 112 and 102 um.

The wire budget was first set at 0.3 ns, which gives 0.3 ns / 2.9 ps/um = 103 um, taken as 100 um. With the
measured 4.0 ps/um, a spare 100 um away costs 0.4 ns of wire, and with a MUX2 0.61 ns in all. The worst
control path of run spares-2 had 0.98 ns of setup slack, and kept 0.37 ns with that change, so the distance
stays at 100 um, with the wire budget taken as 0.4 ns. Every control register must have all the cells of one
group within 100 um, measured as Manhattan distance between cell centres.

A group of 21 cells takes about 267 um2, and once legalized its cells lie up to 30 um from the group's
centre (25.8 um in run spares-2). The group's centre must therefore lie within 70 um of each register that it
serves. The stage places centres within 65 um of the registers, which leaves 5 um for the registers to move
in legalization.

The control registers are the flops of the modules below. The classifier and the flush are counted without
their wide data registers, so the 1,000-bit correction-bit buffer of ``u_eob_corr`` is left out.

============================== ================================= =====================
Unit                           Instances                         Registers, run spares-2
============================== ================================= =====================
AHB slave                      ``u_ahb_slave.*``                    51
Registers                      ``u_regs.*``                        183
Sequencer                      ``u_scan_seq.*``                    358
Packer                         ``u_packer.*``                      624
Classifier                     ``u_classify.*``                    210
EOB run and flush control      ``u_eob_corr.*`` less ``g_word``    116
Total                                                             1,542
============================== ================================= =====================

Placement
~~~~~~~~~

The spare step runs in the placement stage, after the chains are stitched and the functional ties shared,
and before the reset and scan enable trees are built. It legalizes the global placement first, since global
placement leaves some registers over the macros. It then lays a grid of candidate centres at a 20 um pitch
over the rows, at least 15 um from a row's end, and chooses centres until every control register has one
within 65 um, always the centre that serves most registers still without a group. A centre whose registers
all have another group is dropped again.

A group's flop can take one clock, so a small clock domain beside a large one would keep few spare flops.
The AHB slave's 51 registers on ``hclk`` had two groups within reach in run spares-2. The step therefore adds
groups by the registers of ``hclk`` until four lie within reach of them, at least 40 um apart, each at the
point that reaches most of them.

The group's cells are put in four rows around the centre and legalized, its pins are shared out to tie
cells over at most 20 um, and the ties are legalized in turn. Detailed placement then locks the spares, so
that later legalization moves neither a group nor its ties.

Run r4 placed 83 groups: 1,411 spare cells and 332 ties, 1,743 cells of 22,137 um2, with a leakage of
0.29 uW at the typical corner and 1.23 uW at the slow corner. The figures of the released layout are in the
README.

Tie-offs and clocks
~~~~~~~~~~~~~~~~~~~

Every spare input other than the flop's reset and the test enables is tied low, to tie cells of its own
group. A tie cell drives at most 8 pins, which is
Liberty's fanout limit, and its pins lie within 20 um of each other before legalization (33 um at most after
it in run r4). The tie nets are the group's own and
carry no functional load, so a change cuts a spare loose without touching other logic.

=============== ===================================================================================
Cell            Inputs while unused
=============== ===================================================================================
Scan flop       ``D`` and ``SCD`` low. ``RESET_B`` is on the reset net of the nearest control
                register with a reset, and ``SCE`` on ``scan_en``, both placed before the reset and
                scan enable trees are built, so the trees take them in. ``CLK`` is on the group's
                gate, so the flop is reset with its domain and keeps ``Q`` at 0 after that.
Clock gate      ``CLK`` and ``GATE`` low, so ``GCLK`` stays low. ``SCE`` is on ``scan_en``, and
                goes on the clock gates' scan enable tree with the functional gates.
Logic and delay every input low
Diode           no connection, since it has no gate
=============== ===================================================================================

Outputs are left unconnected, and no spare is on a clock tree. A run with the gates' clock pins on the tree
(spares-1) raised the insertion delay of ``clk`` from 1.59 to 1.99 ns and needed 221 more hold delay cells
than the same netlist without spares (spares-0). With the pins tied (spares-2), the tree stayed at 1.58 to
1.75 ns and the hold cells close to spares-0 (113 delay cells and 653 hold buffers, against 85 and 728). An unused spare therefore draws leakage alone. Note that the timer sees the unused flops as
unclocked. The flow's check names them as spares and passes.

Using a spare flop
~~~~~~~~~~~~~~~~~~

A change that uses the group's flop makes these connections:

* the gate's ``CLK`` to a leaf net of its clock that reaches the clock port through buffers alone and has
  fewer than 8 sinks, which is Liberty's fanout limit. A net behind a functional clock gate would clock the
  spare only while that gate's enable is on. Among such nets within 200 um, take the one whose arrival plus
  the spare gate's delay (0.17 ns at the slow corner) comes nearest to the arrival at the registers that the
  new bit talks to. The finishing stage holds every spare gate to such a net within 200 um, measured to the
  net's nearest pin. In run r4 they passed 28 um from a gate at the median and 178 um at most;
* the gate's ``GATE`` to the new enable, or to the output of a spare inverter on the tie for an open gate;
* the flop's ``D`` and ``Q`` to the logic. Its reset and both test enables are on their trees already;
* the chain: the nearest link between two flops of the same clock, ``A.Q`` to ``B.SCD``, is cut and becomes
  ``A.Q`` to the spare's ``SCD`` and the spare's ``Q`` to ``B.SCD``. The chain grows by one flop, well within
  its limit of 600, and the chain record is updated to match.

Most control registers sit behind a functional gate and a local clock buffer, so a spare clocked from an
ungated leaf through its own gate runs early. The review measured 0.16 ns early for a leaf 33 um away and
0.49 ns for one 175 um away on an upper tree net. An early spare clock costs setup on paths into the new bit
and hold on paths out of it, so the link out of the spare (spare ``Q`` to the next flop's ``SCD``) is the one
that needs a delay cell in shift mode. A change may then need both of its group's delay cells, and takes
more from a neighbouring group. The change's own ECO stage writes the new chain record, which the shift
simulation reads, and a change's patched RTL goes through the four-state reset check. The unused spares
are not in the RTL, so that check never sees them. The shift simulation and the gate-level runs of the
bench cover their tie-offs on the netlist.

Layers of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change may use Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, which are the signal
routing layers and the cuts between them. All other layers stay as released: the base layers up to Cont,
Metal1 with the cells' own wiring, pins and rails, and TopVia1 and TopMetal1 of the grid. TopMetal2 carries
nothing. No signal of the block is routed on Metal1, so every connection that a change cuts or makes, a tie
included, is on Via1 or above.

Checks
------

``make check_floorplan`` holds the placed design to these rules: the starting utilization, the aspect ratio,
macro rows and orientation, keep-outs, pin sides and layers, every flop on one chain of one clock, scan enable
at every test-enable pin, and the routing and grid layers. Unused spare flops are counted apart, as off the
chains by plan. The spares are held to the plan: the kinds and counts of every group, the flop's reset and the
test enables on their trees, every other input on a tie of its group within the tie span and fanout limit, the
flops on their group's gate, every spare within 30 um of its group's centre, every control register with
a whole group within 100 um, and four groups whole within 100 um of the ``hclk`` control registers. The
finishing stage also holds every spare gate to an ungated clock leaf with room within 200 um. The detailed placement and finishing stages run the spare rules too, and fail on
a miss. It prints each figure and fails on any miss. Give
``CHECK_DEF=file`` to check a DEF in place of the placed database. A DEF records no routing layers, so that
line fails for a DEF.
