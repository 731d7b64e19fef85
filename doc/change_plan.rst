Release 1.5 change plan
=======================

Release 1.5 adds ``STATUS.OUT_STALL`` (bit 23) to release 1.4's layout as a metal-only change. Every cell of
release 1.4 keeps its master and place, and the new bit is built from spare cells that release 1.3 placed for
such changes (floorplan guide, section Spare cells). The RTL, constraints and layout scripts of release 1.4
stay as they are, so make still rebuilds release 1.4's routed database, and the change is a scripted stage
that starts from it.

Function
--------

The bit is set at every ``clk`` edge at which ``m_axis_tvalid`` is high and ``m_axis_tready`` is low, and is
cleared by a write of 1 to bit 23 of ``STATUS``. An event wins over a clear in the same cycle. The core reset
clears it. The RTL change in ``pje_regs`` is one register on the core reset,

.. code-block:: systemverilog

   out_stall <= (out_stall & ~(write_status & wr_data[STATUS_OUT_STALL])) | (out_tvalid & ~out_tready);

and ``status_word[23] = out_stall``. The bit reaches ``hclk`` through the read handshake's response
register, as every other ``STATUS`` bit does.

Gates
-----

The release netlist already holds six of the terms as nets, so the change taps them instead of building them again.

============================== ================================================ ===============================
Term                           Net in release 1.4                               Driver
============================== ================================================ ===============================
no stall, ``~(tvalid & ~tready)`` ``_01415_``                                   ``_25865_`` (NAND2B), packer
write of ``STATUS`` taken      ``_16708_``                                      ``_41158_`` (AND2)
write data bit 23              ``_24409_``                                      ``_48859_`` (NAND2), FIFO read
local read state               ``_06664_`` (not a table or histogram read)      ``_31114_`` (NOR2)
not a ``STATUS`` read          ``_24595_`` (``read_select`` is not ``STATUS``)  ``_49045_`` (OR3)
old read data bit 23           ``net10788``                                     ``rebuffer10804``
============================== ================================================ ===============================

The new register is the group's scan flop behind the group's clock gate. The gate opens on an event or a
clear, and the flop then takes the event, which gives the function above with the event winning:

* ``enable = event | clear = NAND2(event_n, clear_n)``, with ``clear_n = NAND2(write_status, wr_data[23])``;
* ``D = event = INV(event_n)``.

Bit 23 of the read data gains the term ``out_stall & local & status_read``, which the release lacks because
the bit read 0. The old bit 23 (``net10788``) and the new term meet in an OAI21 ahead of the response register:

* ``out_stall_read_n = AOI21(A1 = out_stall, A2 = local, B1 = 0) = ~(out_stall & local)``;
* ``status_read_23 = OAI21(A1 = not_status, A2 = out_stall_read_n, B1 = ~old) = old | (out_stall & local & status_read)``,

where the AOI21 and the NOR2 keep one input each on their ties low, so that they work as a NAND2 and an
inverter. The term follows the RTL's read mux exactly (the local state and the ``STATUS`` select are the
decodes that bit 22's sticky term uses), so that no unreachable state separates the change from the
resynthesized RTL. The sign-off's equivalence check proves the two equal, with the RTL's ``u_regs.out_stall``
paired with ``spare_g56_sdfrbpq`` and the clock gate taken as its enable.

Spare cells
-----------

Group 56 lies 59 um from the response register of bit 23, and its flop's reset is on the core reset tree
(``_06805__tree_1_166_net``, the net of ``u_regs.state[1]``), so the core reset clears the bit and
``hresetn`` does not. The event starts in the packer, 870 um west, so the buffer of group 25, 66 um from
``_25865_``, takes the term off the packer's net and drives the long wire. Every other input of the cells
below stays on its tie.

================================= ===== ========================================== ===================================
Cell                              Group Use                                        Inputs released from their ties
================================= ===== ========================================== ===================================
``spare_g25_buf`` (BUF2)          25    drives ``event_n`` to group 56             A (tie 1)
``spare_g56_inv_0``               56    ``event``, the flop's D                    A (tie 3)
``spare_g56_nand2_0``             56    ``clear_n``                                A (tie 1), B (tie 2)
``spare_g56_nand2_1``             56    ``enable``                                 A, B (tie 2)
``spare_g56_slgcp``               56    clock gate of the bit                      CLK, GATE (tie 0)
``spare_g56_sdfrbpq``             56    the bit ``out_stall``                      D, SCD (tie 2)
``spare_g56_a21oi``               56    ``~(out_stall & local)``                   A1, A2 (tie 0); B1 stays low
``spare_g56_nor2_0``              56    ``~old`` read data bit 23                  A (tie 2); B stays low
``spare_g56_o21ai``               56    new read data bit 23                       A1, A2, B1 (tie 0)
``spare_g56_dly_0``               56    hold on the scan link out of the flop      A (tie 1)
================================= ===== ========================================== ===================================

Group 56 keeps ``inv_1``, ``nor2_1``, the MUX2, the XOR2, the BUF2, ``dly_1`` and both diodes for the antenna
and hold repair of this change, and group 25 keeps all but its buffer.

Connections
-----------

The stage's settings (``flow/pje/metal_eco.tcl``) list every connection as cell, pin, the net that the pin
leaves and the net that it joins. The stage stops if a pin is not on the net that the list gives, so a change
of the release shows before any edit.

======================================== ====== ========================================== ==============================
Cell                                     Pin    Leaves                                     Joins
======================================== ====== ========================================== ==============================
``spare_g25_buf``                        A      ``spare_g25_tie_1_net``                    ``_01415_``
``spare_g25_buf``                        X      (open)                                     ``out_stall_event_n`` (new)
``spare_g56_inv_0``                      A      ``spare_g56_tie_3_net``                    ``out_stall_event_n``
``spare_g56_inv_0``                      Y      (open)                                     ``out_stall_event`` (new)
``spare_g56_nand2_0``                    A      ``spare_g56_tie_1_net``                    ``_16708_``
``spare_g56_nand2_0``                    B      ``spare_g56_tie_2_net``                    ``_24409_``
``spare_g56_nand2_0``                    Y      (open)                                     ``out_stall_clear_n`` (new)
``spare_g56_nand2_1``                    A      ``spare_g56_tie_2_net``                    ``out_stall_event_n``
``spare_g56_nand2_1``                    B      ``spare_g56_tie_2_net``                    ``out_stall_clear_n``
``spare_g56_nand2_1``                    Y      (open)                                     ``out_stall_enable`` (new)
``spare_g56_slgcp``                      CLK    ``spare_g56_tie_0_net``                    ``clknet_leaf_87_clk``
``spare_g56_slgcp``                      GATE   ``spare_g56_tie_0_net``                    ``out_stall_enable``
``spare_g56_sdfrbpq``                    D      ``spare_g56_tie_2_net``                    ``out_stall_event``
``spare_g56_sdfrbpq``                    Q      (open)                                     ``out_stall`` (new)
``spare_g56_a21oi``                      A1     ``spare_g56_tie_0_net``                    ``out_stall``
``spare_g56_a21oi``                      A2     ``spare_g56_tie_0_net``                    ``_06664_``
``spare_g56_a21oi``                      Y      (open)                                     ``out_stall_read_n`` (new)
``spare_g56_nor2_0``                     A      ``spare_g56_tie_2_net``                    ``net10788``
``spare_g56_nor2_0``                     Y      (open)                                     ``status_read_23_n`` (new)
``spare_g56_o21ai``                      A1     ``spare_g56_tie_0_net``                    ``_24595_``
``spare_g56_o21ai``                      A2     ``spare_g56_tie_0_net``                    ``out_stall_read_n``
``spare_g56_o21ai``                      B1     ``spare_g56_tie_0_net``                    ``status_read_23_n``
``spare_g56_o21ai``                      Y      (open)                                     ``status_read_23`` (new)
``u_read_handshake.response_data[23]``   D      ``net10788``                               ``status_read_23``
``spare_g56_sdfrbpq``                    SCD    ``spare_g56_tie_2_net``                    ``u_write_fifo.u_write_pointer_sync.stage2[1]``
``spare_g56_dly_0``                      A      ``spare_g56_tie_1_net``                    ``out_stall``
``spare_g56_dly_0``                      X      (open)                                     ``out_stall_scan`` (new)
``u_write_fifo.u_write_pointer_sync.stage2[2]`` SCD ``u_write_fifo.u_write_pointer_sync.stage2[1]`` ``out_stall_scan``
======================================== ====== ========================================== ==============================

The flop's ``RESET_B`` and ``SCE`` and the gate's ``SCE`` are on their trees in the base layers, and the flop's
``CLK`` is on the gate's ``GCLK`` already (``spare_g56_clock``).

Nets
~~~~

The change makes 9 nets and changes the pins of 13 more: the 8 functional nets above that gain or lose a
pin (``_01415_``, ``_16708_``, ``_24409_``, ``_06664_``, ``_24595_``, ``net10788``, ``clknet_leaf_87_clk``
and the chain net ``u_write_fifo.u_write_pointer_sync.stage2[1]``) and the 5 tie nets that lose loads
(``spare_g25_tie_1_net`` and ``spare_g56_tie_0_net`` to ``tie_3_net``). No tie cell is left without a load.
The stage routes these 22 nets alone, so ``nets_rerouted`` is at most 22. A diode that the antenna repair
adds joins a net of this list and adds none.

The router rebuilds the whole wire of every net that it routes, including a net that only gains a pin, so a
tapped net whose release wires use Metal4 or Metal5 would reopen those layers. Every tapped net therefore
keeps to Metal2 and Metal3 in release 1.4, which the stage checks before it routes. That is why the
``STATUS`` write is taken at ``_16708_``, ahead of its buffer ``rebuffer14739``, whose output ``net14723``
runs on Metal4 and Metal5. The spare pins that the change connects must also be free of other nets' Metal2,
since those wires are held. The first trial found the outputs of ``spare_g22_buf`` and ``spare_g56_mux2``
covered, so the plan takes the buffer of group 25 and builds the read term with the AOI21 instead.

Clock leaf
----------

The gate takes an ungated leaf of ``clk`` with room (fewer than 8 loads) within 300 um, chosen by the arrival
at the spare flop's clock pin against the registers that the new bit talks to: the packer's
``m_axis_tvalid``, the read state and ``read_pending`` of ``u_regs``, the FIFO's read pointer, and the response
register of bit 23. Those arrive from 2.070 to 2.114 ns at the slow corner and from 0.841 to 0.882 ns at the
fast corner on release 1.4's extracted layout (rebuilt by make, with the final DEF of run release-1.4 byte for
byte), so the targets are the middles, 2.092 and 0.862 ns.
``scripts/spare_leaf.tcl`` hangs the gate on each candidate in turn and times the flop's clock pin; the stub
from the leaf's nearest pin to the gate is not in the extraction and is left out. It also gives the layers of
each leaf's wires. The nearest candidates, and the three that keep to Metal2 and Metal3:

======================== ===== ========== ====================== ====================== ==================
Leaf                     Loads Distance   Slow: spare, off       Fast: spare, off       Wires
======================== ===== ========== ====================== ====================== ==================
``clknet_leaf_39_clk``   7     171.0 um   2.030 ns, -0.062 ns    0.827 ns, -0.035 ns    Metal2 to Metal5
``clknet_leaf_88_clk``   7     287.1 um   2.002 ns, -0.090 ns    0.847 ns, -0.015 ns    Metal2 to Metal4
``clknet_leaf_89_clk``   7     239.2 um   1.992 ns, -0.100 ns    0.843 ns, -0.019 ns    Metal2 to Metal4
``clknet_leaf_87_clk``   7     235.8 um   1.981 ns, -0.111 ns    0.832 ns, -0.030 ns    Metal2, Metal3
``clknet_leaf_60_clk``   5     135.1 um   1.786 ns, -0.306 ns    0.747 ns, -0.115 ns    Metal2, Metal3
``clknet_leaf_61_clk``   1     206.0 um   2.439 ns, +0.347 ns    0.988 ns, +0.127 ns    Metal2, Metal3
======================== ===== ========== ====================== ====================== ==================

Since the router rebuilds the leaf's whole wire (section Nets), only leaves whose wires keep to Metal2 and
Metal3 qualify. ``clknet_leaf_87_clk`` is the nearest of those at both corners, 111 ps early at the slow
corner and 30 ps at the fast one on this table's estimate. (The plan's timing below, which estimates every
changed net from placement, gives 1.951 ns at the slow corner, and the routed trial 1.978 ns.) ``clknet_leaf_39_clk`` would be 49 ps nearer at the slow corner, but its
wires run on Metal4 and Metal5. The leaf then has 8 loads, the fanout limit. Its loads include three tree
buffers and four clock gates, so the rebuilt wire and the gate's pin move the arrival at the 39 registers
below them too. ``scripts/change_timing.tcl`` times the registers below every changed clock net. On release
1.4's layout and on the routed trial (run eco-trial, the layout that ``make eco_layout`` built from commit
bfed1ec with the settings of this plan):

=============================================== ====================== ======================
Registers below ``clknet_leaf_87_clk``          Release 1.4            Trial
=============================================== ====================== ======================
Clock arrival, slow corner                      2.075 to 2.097 ns      1.978 to 2.152 ns
Clock arrival, fast corner                      0.861 to 0.874 ns      0.822 to 0.890 ns
Worst setup from them, slow corner              2.018 ns               1.970 ns
Worst hold into them, fast corner               0.078 ns               0.057 ns
Worst hold into them, slow corner               0.319 ns               0.258 ns
=============================================== ====================== ======================

The trial's figures include the spare flop (1.978 and 0.822 ns). The worst hold into them is
``u_bank6.read_pending`` to ``u_regs.first_code_edge[13]``'s scan input, in both modes, and it stays positive
at 0.057 ns; the sign-off's slack check passed on the trial with its own derating.

Scan chain
----------

The flop joins the nearest link between two flops of ``clk``: ``u_write_fifo.u_write_pointer_sync.stage2[1]``
to ``stage2[2]`` of chain 10, 4.8 um longer in all. The link ``stage2[1].Q`` to ``stage2[2].SCD`` becomes
``stage2[1].Q`` to the spare's ``SCD``, and the spare's ``Q`` through ``spare_g56_dly_0`` to ``stage2[2].SCD``.
The delay cell is the hold fix of the link out of the spare (review finding R6), since the spare's clock is
early against its neighbours. The stage writes the new chain record, in which the chain grows by one flop, and
the shift simulation reads it (finding R9).

Antennas
--------

The long new wires are ``out_stall_event_n`` (843 um as routed, from group 25 to two gates of group 56), the
extension of ``_24409_`` (about 320 um), the clock leaf (236 um to the gate) and ``_06664_`` and ``_24595_``
(about 215 um each). The change keeps to Metal2 and Metal3, so a jump to a higher layer would open Metal4 and is not
planned. The stage checks every antenna after routing and fails on a violation. A violating net then takes a
diode of the nearest group beside the gate that it breaks (group 56 has two), in the connection list, and the
stage runs again (finding R11).

Layers
------

The change's wires use Via1, Metal2, Via2 and Metal3. Metal1, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 stay as released, and the sign-off's frozen check holds them so
(``signoff/pje_eco.toml``). The stage routes the 22 nets with every other wire held, as special wires that the
router can neither move nor cross.

Timing before the change
------------------------

``scripts/change_timing.tcl`` with ``PLAN=1`` makes the connections on release 1.4's finished layout, estimates
the 22 nets from placement, reads release 1.4's extraction for every other net, and gives the worst path
through each changed net in one session a corner and mode. Worst setup and hold of the change:

=========================================================== ========== ========== ========== ==========
Path                                                        Slow setup Fast setup Slow hold  Fast hold
=========================================================== ========== ========== ========== ==========
``m_axis_tready`` to the spare gate's ``GATE``              3.112      4.551      1.501      0.552
``u_regs.state[0]`` to ``response_data[23]`` (old bit 23)   3.398      7.084
spare ``Q`` to ``response_data[23]``                                              0.576      0.218
``stage2[1]`` to the spare's ``SCD`` (shift)                                      0.521      0.149
spare ``Q`` to ``stage2[2].SCD`` through the delay cell                           0.849      0.350
=========================================================== ========== ========== ========== ==========

The spare flop's clock pin arrives at 1.951 ns (slow) and 0.818 ns (fast) on the estimate without the stub,
against 2.067 to 2.114 and 0.838 to 0.861 ns at its neighbours. ``make eco_plan_timing`` gives these tables
(run on release 1.4's layout rebuilt from the plan's commit, whose final DEF is run release-1.4's byte for
byte).

Sign-off
--------

``signoff/pje_eco.toml`` judges the changed layout against the patched RTL, its resynthesized netlist and the
patched bench, with release 1.4's final DEF as the frozen start. It keeps the base layers, placement, ports,
pins, pin order, outline and clock tree, with the spare gate and flop of group 56 as the only exceptions,
since they join the clock tree. The goals are no cell added, removed, resized or moved, at most 22 nets
rerouted, and power and cell area as for release 1.4.
