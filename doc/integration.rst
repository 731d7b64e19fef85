Integration notes
=================

IGNIMBRITE-PJE is a hard block of the printer SoC. It sits between the DCT and quantizer stage to the
north and the bus matrix and DMA to the south. You connect two streams, one AHB-Lite slave port, two
clocks with their resets, the scan ports and the supplies. The outline, pins and supply connection did not
change from run views-1 (commit fd22049). Release 1.1 (run release-1.1, commit 5229970) added clock gates
from synthesis and changed the layout inside the outline. Its drop, power and model agreement below come
from that run. The clock, reset and insertion delay figures come from release 1.0 (run final-2, commit
b975a92) and were not measured again on release 1.1, so take the insertion delays from the release 1.1
models, which carry them.

Release 1.9
-----------

Release 1.9 is one new layout of the block, on release 1.8's outline, pins, SRAM places and supply grid
(``scripts/compare_base.py --new-spares`` against release 1.8's final DEF), signed off at both speed grades.
The grade table of release 1.7 below still picks the constraints and models. For integration the following
changed:

* Take every hand-off view of release 1.9. The netlist and the scan chains are new, so take the chain record
  of release 1.9 (``3_place.chains``, 16 chains) for your patterns.
* You may assert ``hresetn`` in any cycle of a write. A write whose data phase ends at or after the first
  ``hclk`` edge at which ``hresetn`` is low is not performed, whatever the master drives on ``ahb_hwdata``
  then (interface document, Resets).
* A posted write reaches the core two ``hclk`` cycles later than in release 1.8, at the third to sixth
  ``clk`` edge after the second ``hclk`` edge that follows its data phase (interface document, Requests
  that meet).
* The models carry no arc from ``hresetn`` to ``ahb_hreadyout`` or ``ahb_hresp``, and they agree with the
  block on every quantity that the views check compares at both grades (run release-1.9).
* The views sessions of run release-1.9 report these rising insertion delays, over every sink with the SRAM
  clock pins:

  ====== =============== =============== ===============
  Clock  Slow (ns)       Typical (ns)    Fast (ns)
  ====== =============== =============== ===============
  clk    1.215 to 1.949  0.764 to 1.216  0.510 to 0.816
  hclk   1.701 to 1.953  1.058 to 1.228  0.706 to 0.828
  ====== =============== =============== ===============

* The block draws 8.692 mW at 103 MHz and 9.838 mW at 120 MHz on the bench workload at the typical corner.

Release 1.8
-----------

Release 1.8 is one new layout of the block with the AHB side's resets taken at ``hclk`` edges, on release
1.7's outline, pins, SRAM places and supply grid (``scripts/compare_base.py --new-spares`` against release
1.7's final DEF), signed off at both speed grades. The grade table of release 1.7 below still picks the
constraints and models. For integration the following changed:

* Take every hand-off view of release 1.8. The netlist and the scan chains are new, so take the chain record
  of release 1.8 (``3_place.chains``, 16 chains) for your patterns.
* The AHB side samples ``rst_n`` and ``hresetn`` in ``hclk`` and acts on each at the third ``hclk`` edge at
  which it is low (E and G in the interface document, section Resets). A pin's delay to its first stage is
  given under Clocks and resets. While ``hresetn`` is high, ``ahb_hreadyout`` and ``ahb_hresp`` change only
  at ``hclk`` edges, also when either reset falls.
* The models give ``hresetn`` as a setup constraint against ``hclk`` and ``rst_n`` against ``clk`` and
  ``hclk``, where release 1.7's gave recovery.
* The views sessions of run release-1.8 report these rising insertion delays, over every sink with the SRAM
  clock pins:

  ====== =============== =============== ===============
  Clock  Slow (ns)       Typical (ns)    Fast (ns)
  ====== =============== =============== ===============
  clk    1.175 to 2.046  0.757 to 1.298  0.520 to 0.890
  hclk   1.730 to 2.022  1.084 to 1.266  0.727 to 0.849
  ====== =============== =============== ===============

* The block draws 8.235 mW at 103 MHz and 9.306 mW at 120 MHz on the bench workload at the typical corner.

Release 1.7
-----------

Release 1.7 is one new layout that signs off at two speed grades of ``clk``: 103 MHz (9.708 ns) and 120 MHz
(8.333 ns). ``hclk`` stays at 80 MHz, shift mode at 25 MHz, and every port budget keeps its absolute figure
(3.4, 3.9 and 6.3 ns outside the block). The layout keeps release 1.6's outline, pins, SRAM places and supply
grid (``scripts/compare_base.py --new-spares`` against release 1.6's final DEF). For integration the following
changed:

* Take every hand-off view of release 1.7. Choose the constraints and timing models by the grade at which
  your chip runs ``clk``:

  ======== =========================================== ============================================
  Grade    Constraints                                 Timing models
  ======== =========================================== ============================================
  103 MHz  ``pje_top_func.sdc``, ``pje_top_shift.sdc``  ``pje_top_slow.lib``, ``_typ``, ``_fast``
  120 MHz  ``pje_top_func_120.sdc``,                   ``pje_top_slow_120.lib``, ``_typ_120``,
           ``pje_top_shift.sdc``                       ``_fast_120``
  ======== =========================================== ============================================

  The GDS, abstract, netlists and parasitics serve both grades. The shift constraints are the same at both.
* Set the clock uncertainty of ``clk`` for setup to at least 0.25 ns at 120 MHz or 0.292 ns at 103 MHz, as
  the block's sign-off did, and 0.05 ns for hold at both.
* Each SRAM is clocked ahead of the registers that take its read data, by 0.42 to 0.53 ns at the slow
  corner in the tree stage's estimate (clock tree guide), so the earliest sinks of ``clk`` are SRAM clock
  pins. The views sessions of run release-1.7 report these rising insertion delays, over every sink with the
  SRAM clock pins:

  ====== =============== =============== ===============
  Clock  Slow (ns)       Typical (ns)    Fast (ns)
  ====== =============== =============== ===============
  clk    1.078 to 1.985  0.676 to 1.257  0.448 to 0.841
  hclk   1.697 to 1.988  1.058 to 1.269  0.705 to 0.867
  ====== =============== =============== ===============

  Balance your tree to the release 1.7 models, which carry them.
* The block draws 8.247 mW at 103 MHz and 9.332 mW at 120 MHz on the bench workload at the typical
  corner (release 1.6: 8.136 mW at 103 MHz). Budget your supply for the grade you run.
* The register map and the interface are release 1.6's. The block buffer's clock gates are split into
  groups (one gate of its block register became 16, and one gate of each of its skid and holding slots
  became 8), so the netlist and the scan chains are new. Take the chain record of release 1.7
  (``3_place.chains``, 16 chains) for your patterns.
* The minimum reset of 4 ``hclk`` cycles (50 ns) is 6 ``clk`` cycles at 120 MHz and covers both domains.

Release 1.6
-----------

Release 1.6 is a new base layout on release 1.4's outline, pins, SRAM places and supply grid
(``scripts/compare_base.py --new-spares`` against release 1.4's final DEF). It holds ``STATUS.OUT_STALL`` in
its sources, so the register map is release 1.5's, and gates the clocks of the histogram's 256 bin flags, the
write FIFO's 4 entries and the histogram's fetch and bypass registers (power plan document). For integration
the following changed:

* Every cell inside the outline was placed and routed anew, and every base layer differs from release 1.4's
  and 1.5's. Take all hand-off views of release 1.6. The outline and pin places are release 1.4's.
* The block draws 8.136 mW on the bench workload at the typical corner (release 1.5: 10.453 mW). Budget your
  supply for it.
* The spare plan placed 87 groups (82 before), none in use. The next metal-only change is made on release
  1.6's routed database.
* The scan chains are rebuilt with the 6,485 registers, from ``3_place.chains``, and the 87 spare flops are off
  them. Take the chain record of release 1.6 for your patterns.
* The views sessions of run release-1.6 report these rising insertion delays, over every sink with the SRAM
  clock pins:

  ====== =============== =============== ===============
  Clock  Slow (ns)       Typical (ns)    Fast (ns)
  ====== =============== =============== ===============
  clk    1.707 to 2.238  1.049 to 1.391  0.685 to 0.911
  hclk   1.908 to 2.195  1.176 to 1.363  0.771 to 0.905
  ====== =============== =============== ===============

  Balance your tree to the release 1.6 models, which carry them.

Release 1.5
-----------

Release 1.5 is release 1.4's layout with ``STATUS.OUT_STALL`` (bit 23) added by a metal-only change
(change plan document). Every cell, fill cell and base layer is release 1.4's, in the same place. Only the
wires of 22 nets on Via1, Metal2, Via2 and Metal3 differ, and 10 spare cells of groups 56 and 25 are now in
use. For integration the following changed:

* The masks from Via3 up, Metal1 and every base layer are release 1.4's, so a chip that holds release 1.4's
  base layers takes release 1.5 by its Via1 to Metal3 masks alone. ``make eco_masks`` holds the other masks
  to release 1.4's GDS.
* Take the netlists, abstract, parasitics and timing models of release 1.5 from ``build/pje_eco/views``. The
  abstract's pins and obstructions are release 1.4's.
* The register map gains bit 23 of ``STATUS`` (interface document, Registers). Software that does not know
  the bit and masks the bits it reads sees no change.
* Scan chain 10 gains the new flop between ``u_write_fifo.u_write_pointer_sync.stage2[1]`` and ``stage2[2]``,
  419 flops in all. Take the chain record ``build/pje_eco/8_eco.chains`` for your scan patterns; the other
  15 chains are unchanged.
* The clock leaf ``clknet_leaf_87_clk`` was rerouted with its new load, so the 39 registers below it arrive
  up to 55 ps later at the slow corner (release 1.5 record). The clock insertion delays at the ports, as the
  views report them, are in the release record.

Release 1.4
-----------

Release 1.4 is release 1.3's base layout with the slack correlation at placement met again. Up to detailed
placement it is release 1.3 bit for bit (the same placement database), and ``scripts/compare_base.py`` finds
its outline, pins, supply grid, SRAM places and the 1,722 spare cells and ties the same as release 1.3's in
the final DEF. The clock tree stage's setup repair now only sizes cells, so the logic after the tree differs.
For integration the following changed:

* Every hand-off view is new, since cells inside the outline were sized and routed anew: take the netlists,
  abstract, parasitics and timing models of release 1.4. The abstract's pins are release 1.1's, as before.
  The next metal-only change is to be made on release 1.4's routed database.
* The register map, the scan chains (the same ``3_place.chains``) and the spare groups are release 1.3's.
* The clock trees are built the same way. The views sessions of run release-1.4 report these rising
  insertion delays, over every sink with the SRAM clock pins:

  ====== =============== =============== ===============
  Clock  Slow (ns)       Typical (ns)    Fast (ns)
  ====== =============== =============== ===============
  clk    1.655 to 2.182  1.032 to 1.370  0.681 to 0.934
  hclk   1.897 to 2.159  1.170 to 1.345  0.772 to 0.897
  ====== =============== =============== ===============

  Balance your tree to the release 1.4 models, which carry them.
* The block's worst setup slack inside is smaller (+1.023 ns against +1.384 ns, at the enables of the block
  buffer's clock gates); the ports' budgets are unchanged. The timing, drop and power figures of release 1.4
  are in the README's table against release 1.3.

Release 1.3
-----------

Release 1.3 is a new base layout, built by the full flow from RTL that holds release 1.2's ``SCAN_BYTES``
register. It keeps release 1.1's outline, pins, macro places, supply grid and clock plan: the floorplan
places every signal pin from release 1.1's final DEF, and the run release-1.3 was compared with a build of
release 1.1 (same die, the same 266 signal pin shapes on the same layers, the same macro places and
orientations, and the same special nets). Only the pins' placement status changed, from placed to fixed. For
integration the following changed:

* The register map is release 1.2's, ``SCAN_BYTES`` included.
* The block carries 82 groups of spare cells by its control logic for metal-only changes after tape-out
  (floorplan guide, section Spare cells). Their instances are named ``spare_g<group>_<kind>``, are unused,
  and appear in the netlists and the power netlist. They add no port. A later metal-only change may use
  Via1 to Metal5 alone, so the pins, supply pins and TopMetal1 stay as they are now.
* The cells inside the outline were placed and routed anew, so every hand-off view is new: take the
  netlists, abstract, parasitics and timing models of release 1.3. The abstract's pins are those of
  release 1.1.
* The 16 scan chains hold the 6,484 functional flops as before (418 on chains 0 to 13, 415 on chain 14,
  217 on chain 15), in a new order, which the run writes to ``3_place.chains``. The 82 spare flops are on no
  chain.
* The clock trees are built from buffers up to ``sg13g2_buf_8`` and are later than release 1.1's. The
  views sessions of run release-1.3 report these rising insertion delays, over every sink with the SRAM
  clock pins:

  ====== =============== =============== ===============
  Clock  Slow (ns)       Typical (ns)    Fast (ns)
  ====== =============== =============== ===============
  clk    1.655 to 2.139  1.032 to 1.364  0.684 to 0.928
  hclk   1.891 to 2.151  1.166 to 1.338  0.767 to 0.891
  ====== =============== =============== ===============

  Balance your tree to the release 1.3 models, which carry them.
* The timing, drop and power figures of release 1.3 are in the README's table against release 1.2.

Release 1.2
-----------

Release 1.2 is a functional ECO on release 1.1's routed layout. It adds the read-only register
``SCAN_BYTES`` at 0x018, which counts the bytes of the active or last encode pass (IGNIMBRITE-PJE
interface, section Registers). On release 1.1's layout a read of 0x018 answers ERROR. The ECO kept
the outline, the pins and their order, the supply straps and the clock tree of release 1.1, and the
frozen check of the release 1.2 sign-off holds them to release 1.1's database. For integration the
following changed:

* Firmware can read ``SCAN_BYTES``. Nothing else in the register map changed.
* Scan chain 11 holds 441 flops, 24 more than before, with the new registers in one run. The other
  chains are unchanged. The chain order of the ECO layout is in ``8_eco.chains`` under
  ``build/pje_eco``.
* The hand-off views are built from the ECO layout by ``make eco_finish eco_views`` into
  ``build/pje_eco/views``, with the same files as below. Use them in place of release 1.1's. The pin
  positions and the abstract's obstructions are those of release 1.1.
* The timing, drop and power figures of release 1.2 are in the README's table against release 1.1.
  The ECO added sinks to the clock tree without changing its buffers. The 20 count flops hang below
  new clock gates and buffers on a leaf, as the release's gated flops do. Take the insertion delays
  from the release 1.2 models.

Outline
-------

The block is a rectangle of 3868.56 um by 967.68 um (3.744 mm2) with its origin at the lower left corner.
Its cells stand in a core 7.56 um inside the outline on every side. It routes signals on Metal2 to Metal5,
has Metal1 rails under its rows and carries its supply pins on TopMetal1. The abstract blocks Metal1 to
TopMetal1 over the whole outline, and TopMetal2 is left to the chip.

Pins
----

Every signal pin is a 0.20 um by 0.72 um shape on the outline, on Metal2 or Metal4. Pin centres lie on a
0.48 um grid from the block's origin and stand one track apart, so place the block at a multiple of
0.48 um in x to keep them on your Metal2 and Metal4 tracks. The short edges carry no pins.

====== ======================= ========================================================== ===== ================
Edge   Pin centres in x (um)   Ports                                                      Pins  Metal2, Metal4
====== ======================= ========================================================== ===== ================
North  1707.84 to 1740.48      ``s_axis_*``, ``clk``, ``rst_n``                              69  41, 28
South  1678.56 to 1730.40      ``m_axis_*``, ``scan_in``, ``scan_out``, ``scan_en``,        109  58, 51
                               ``scan_mode``
South  2147.52 to 2189.28      ``ahb_*``, ``hclk``, ``hresetn``                              88  47, 41
East   none
West   none
====== ======================= ========================================================== ===== ================

The exact position of each pin is in the abstract, which ``make check_views`` holds to the routed layout.

Supplies
--------

``VDD`` and ``VSS`` are the block's TopMetal1 straps. Each strap is 2.2 um wide and runs vertically from
y = 7.34 um to y = 960.34 um. The SRAMs' array and periphery supplies are joined to ``VDD`` and ``VSS``
inside the block.

====== ========================================== =======
Pin    Straps, left edge in x (um)                Count
====== ========================================== =======
VDD    20.18 + 75.6 k, k = 0 to 50                51
       1627.42, from y = 7.34 um to 208.53 um     1
VSS    57.98 + 75.6 k, k = 0 to 50                51
====== ========================================== =======

Connect the block from your TopMetal2 grid, with horizontal TopMetal2 straps across the block and
TopVia2 arrays where they cross the TopMetal1 straps. The block has no TopMetal2 shape of its own.

The static drop inside the block is 0.042% on ``VDD`` and 0.041% on ``VSS`` (sign-off run release-1.1), at
the workload's 10.81 mW at the typical corner, with the supplies ideal at the TopMetal1 pins. The static
drop limit is 3% on each rail, so the block takes 1.4% of that budget and leaves 2.958% of the supply for
your grid, bumps and package up to its TopMetal1 pins.

Clocks and resets
-----------------

The two clocks are asynchronous to each other. The minimum pulse widths and periods are those of the slow
model, so they hold at every corner.

=========== =========== ================================ ================ ==============
Port        Frequency   Least high and low pulse (ns)    Model's minimum  Use
                                                         period (ns)
=========== =========== ================================ ================ ==============
``clk``     103 or 120  0.650, 0.494                     8.083 (103 MHz   core, streams
            MHz                                          model), 8.041
                                                         (120 MHz model)
``hclk``    80 MHz      0.385, 0.461                     6.935            AHB slave
=========== =========== ================================ ================ ==============

The minimum periods of ``clk`` are those of release 1.7's slow models. The 120 MHz model's is lower by the
difference of the two grades' setup uncertainty. The other figures are release 1.0's.

``rst_n`` resets the core and ``hresetn`` the AHB protocol logic. Both are active low and may be asserted at
any time. ``rst_n`` clears the core at once and is released through a synchronizer in ``clk``, and the AHB
side samples both resets in ``hclk``. Each must stay asserted for at least 4 ``hclk`` cycles (50 ns) while
both clocks run. You may reset either domain alone. The outcome of each reset in every cycle of an AHB
transfer is given in IGNIMBRITE-PJE interface, section Resets, which counts its edges E, F, G and H at the
first stage that samples each pin in ``hclk``.

The block bounds each reset pin's paths to the first stages of its synchronizers to one ``clk`` period
(``rst_n``) or one ``hclk`` period (``hresetn``), without clock latency. On release 1.9's layout the pins
reach their first stages in ``hclk`` within these delays, with an ``sg13g2_buf_4`` driving the port (run
release-1.9, ``make measures``):

======== ========================== ========= =========
Pin      First stage                Slow (ns) Fast (ns)
======== ========================== ========= =========
rst_n    ``u_core_ready.stage[0]``  0.823     0.369
hresetn  ``u_ahb_reset.stage[0]``   0.694     0.307
======== ========================== ========= =========

The core's own registers are cleared through its synchronizer's clear path, which the timing tools do not
time.

Each clock's insertion delay inside the block, from the port to the register clock pins, is given by the
models as a clock tree path. Balance your tree to it.

====== ================= ================= =================
Clock  Slow (ns)         Typical (ns)      Fast (ns)
====== ================= ================= =================
clk    1.51 to 1.86      0.98 to 1.20      0.67 to 0.82
hclk   1.73 to 1.78      1.07 to 1.13      0.71 to 0.76
====== ================= ================= =================

These are the models' values at an ideal input slew and without derates. ``hclk`` has a chain of
``sg13g2_buf_2`` at its root, which brings its mean insertion to that of ``clk``, so that the two clocks
arrive together in shift mode.

Port timing
-----------

Each budget applies to both directions of a handshake and counts from the mean clock arrival at the
block's port registers. Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with 20 fF.

======================== ======== ========= ===============================
Interface                Edge     Clock     Budget outside the block
======================== ======== ========= ===============================
coefficients in          north    ``clk``   3.4 ns in and out
bitstream out            south    ``clk``   3.9 ns in and out
AHB-Lite slave           south    ``hclk``  6.3 ns in and out
scan                     south    chain's   40% of the shift period (16 ns)
======================== ======== ========= ===============================

Scan and test ports
-------------------

In functional mode you tie ``scan_en`` and ``scan_mode`` low. In shift mode both are high and both clocks
run in phase at 25 MHz. ``scan_mode`` then hands the reset ports straight to the registers, past their
synchronizers, so hold both resets released while you shift. Every flop is on one of 16 chains, and no
chain mixes clocks, so no lockup latch is needed.

========== ====== ==================================== ==========
Chains     Clock  Ports                                Flops
========== ====== ==================================== ==========
0 to 13    clk    ``scan_in[i]``, ``scan_out[i]``      417 each
14         clk    ``scan_in[14]``, ``scan_out[14]``    405
15         hclk   ``scan_in[15]``, ``scan_out[15]``    217
========== ====== ==================================== ==========

Your test pads, pad buffers and top-level wiring may take 16 ns on each side of a chain. The chain order
of a run is written to ``3_place.chains`` in its build folder.

Hand-off views
--------------

``make views`` builds every view into the ``views`` folder of the run, and ``make check_views`` checks
them against the block. The block signs off at two speed grades of ``clk``, 103 MHz and 120 MHz. The
constraints of mode func and the timing models are written at each grade, and the 120 MHz files carry the
suffix ``_120``. The 103 MHz files keep the names of earlier releases. The GDS, abstract, netlists and
parasitics serve both grades.

===================================================== =======================================================
File                                                  Content
===================================================== =======================================================
``pje_top.gds``                                       layout, cells and SRAMs merged
``pje_top.lef``                                       abstract
``pje_top.v``, ``pje_top_power.v``                    routed netlist, without and with supply connections
``pje_top_slow.lib``, ``_typ``, ``_fast``             timing model of each corner at 103 MHz
``pje_top_slow_120.lib``, ``_typ_120``, ``_fast_120`` timing model of each corner at 120 MHz
``pje_top_slow.spef``, ``_typ``, ``_fast``            parasitics of each corner
``pje_top_func.sdc``, ``pje_top_func_120.sdc``        functional constraints at 103 and 120 MHz, as timed on
                                                      the layout
``pje_top_shift.sdc``                                 scan shift constraints, as timed on the layout
``pje_top_model_*.sdc``                               constraints from which each model was written
===================================================== =======================================================

The two grades' models differ in the minimum period of ``clk``, which carries each grade's setup
uncertainty. Their port arcs agree, because both are written from the same layout and parasitics. Take the
model and constraints of the grade at which your chip runs ``clk``.

Timing models
-------------

============ ======== ============= ================================================
Model        Supply   Temperature   Parasitics
============ ======== ============= ================================================
slow         1.08 V   125 C         typical extraction, capacitance 12% up
typ          1.20 V   25 C          extracted with the kit's nominal rules
fast         1.32 V   -40 C         typical extraction, capacitance 12% down
============ ======== ============= ================================================

Time the block's instance with propagated clocks and with 5% early and late derates on cell and net delays,
as the block's own sign-off does. Under those conditions the setup, hold and clock-to-output of one port of
every interface agreed with flat timing of the routed block within 5% or 50 ps at all three corners, the
closest 48.4 ps inside that limit (run release-1.1; 47.0 ps on release 1.0). Without the derates the models' clock-to-output is about
5% off at the slow corner (late values short, early values long). With ideal clocks the insertion delay
above is left out entirely.

The models leave out the following:

* Clock uncertainty. The block's sign-off runs used 0.292 ns (``clk`` at 103 MHz), 0.25 ns (``clk`` at
  120 MHz) and 0.375 ns (``hclk``) for setup and 0.05 ns for hold, and your constraints must set your own.
* Shift mode. The models are written in functional mode, so ``scan_en`` and ``scan_mode`` have no arcs.
  Time shift mode flat, with the netlist, the SPEF of each corner and ``pje_top_shift.sdc``.
* ``ahb_htrans[0]`` and ``ahb_hwdata[31:24]``, which no register reads and which have no arcs.
* The resets' bound. A Liberty arc cannot hold a bound without clock latency, so the models give ``rst_n``
  as a setup constraint against ``clk`` and ``hclk`` and ``hresetn`` against ``hclk``, with the insertion
  delay counted. Bound the reset inside the block with the figures under Clocks and resets instead.
* Supply drop. Each model is timed at its corner's nominal supply.

Placement halos
---------------

The block keeps its own cells 7.56 um inside its outline, and 5.04 um away from each of its SRAMs. Give the
block a halo of 7.56 um on every side in your floorplan, so that your cells keep off its pin windows and
your rails and grid can end clear of its edge.
