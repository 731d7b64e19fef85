Hand-off views
==============

``make views`` writes every hand-off view into ``<run>/views``: the GDS, the abstract, both netlists,
the SPEF and timing model of each corner, and the constraints of each mode. ``make check_views`` then
holds them to the block in two parts. ``scripts/check_views.py`` compares the abstract with the routed
DEF (outline, every pin by name, direction, use, layer and position, obstructions over Metal1 to Metal5,
TopMetal2 free). ``scripts/check_views.tcl`` checks that all views are present and that each model's
operating point is its corner's. It then times one input and one output of every interface in two sessions
per corner, the routed netlist with that corner's cells, SRAMs and SPEF on one side and the model alone in
a wrapper on the other. Both sides read the functional constraints without driving cells, drive every input
with ``sg13g2_buf_4``, keep the 5% derates and set no clock uncertainty. Setup, hold and clock-to-output
must agree within 5% of the block's value or 50 ps.

views-1
-------

A clean clone of commit fd22049 ran ``make check_views THREADS=4`` from the technology set-up through
synthesis, every layout stage, the views and both checks in under two minutes, with exit status 0::

   check_views: ok    268 pins agree in direction, use, layer, edge and position, 0 do not
   check_views: ok    Metal1 covered over 100.000% of the outline, 0.0 um2 open
   check_views: ok    Metal5 covered over 100.000% of the outline, 0.0 um2 open
   check_views: ok    TopMetal2 free, 0.0 um2 of obstructions and pins
   check_views: 12 of 12 views in build/pje/views
   check_views: 69 quantities compared, 0 misses
   FIGURE view_timing_margin 0.0445 ns
   make: check_views status 0

The pins stand 69 on the north edge and 197 on the south edge, on Metal2 and Metal4, with the two supply
pins on TopMetal1. A build of commit e66ea59 with the same scripts gave the same layout, models and
tables. Part of the slow corner's table:

=============== ============= ===== ========== ======== ======== ========== ========
Interface       Port          Clock Quantity   Block    Model    Difference Limit
=============== ============= ===== ========== ======== ======== ========== ========
coefficients in s_axis_tvalid clk   setup      2.5394   2.5353   -0.0041    0.1270
coefficients in s_axis_tready clk   max_output 3.8769   3.8833   0.0064     0.1938
bitstream out   m_axis_tready clk   hold       1.0125   1.0177   0.0052     0.0506
AHB-Lite        ahb_hsel      hclk  setup      0.0500   0.0497   -0.0003    0.0500
scan, clk       scan_out[0]   clk   min_output 2.9345   2.9382   0.0037     0.1467
core reset      rst_n         clk   setup      -0.3788  -0.3813  -0.0025    0.0500
=============== ============= ===== ========== ======== ======== ========== ========

Times are in ns. The hold of both resets is cut by the constraints and is untimed on both sides.

Findings
--------

The first run found the abstract at fault. ``write_abstract_lef`` grew only the block's own shapes, so
the chip's router could have used the open parts of the block's routing layers:

======= ================== ==================
Layer   Covered before     Covered after
======= ================== ==================
Metal1  95.914%            100.000%
Metal2  95.399%            100.000%
Metal3  95.160%            100.000%
Metal4  91.230%            100.000%
Metal5  38.325%            100.000%
======= ================== ==================

The finishing stage now writes it with ``-bloat_occupied_layers``, which blocks each layer in use over the
whole outline. TopMetal1 is blocked too and TopMetal2 stays free.

Two trials settled how the models must be timed. With the derates set to 1 on the model side, the
clock-to-output of every output missed by about 5% (``s_axis_tready`` at the slow corner 3.698 against
3.877 ns late and 3.511 against 3.333 ns early), while setup and hold agreed. The models hold the derates
in their checks but leave them off their delay arcs, so they must be timed with the chip's derates. In a
trial on an earlier build with the same layout, ideal clocks in the model session dropped the models'
insertion delay (setup of ``s_axis_tvalid`` 4.04 against 2.58 ns), so they must be timed with propagated
clocks.

The resets' assertion bound, a set_max_delay with -ignore_clock_latency, cannot be held by a Liberty arc.
Under that bound the models read short by the clock insertion delay at the slow corner: ``rst_n`` 1.487 ns
against ``clk`` and 0.736 ns against ``hclk``, ``hresetn`` 0.740 ns. The models give the resets as
recovery against each clock, with the insertion delay counted, so the check times the block's reset setup
as a clocked check too, and the integration notes give the bound's own figures.

Failing inputs
--------------

Each input below was made under ``build/views_h`` from the views of the e66ea59 build and checked with the
committed scripts. Each failed with exit status 1.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The abstract as the finishing stage wrote it before the fix
     - 5 misses, Metal1 to Metal5 covered 95.9, 95.4, 95.2, 91.2 and 38.3%
   * - The abstract with ``s_axis_tvalid`` moved east by one track (0.48 um)
     - 267 of 268 pins agree, the moved pin named with both positions
   * - An obstruction of 100 um by 100 um on TopMetal2
     - TopMetal2 not free, 10000.0 um2
   * - The fast model in place of the slow one
     - operating point -40 C 1.32 V against the slow cells' 125 C 1.08 V
   * - The fast model relabelled with the slow operating point
     - 21 of 69 quantities miss, by up to 2.304 ns (clock-to-output of ``s_axis_tready``)

::

   check_views:       s_axis_tvalid on Metal2 stands at (1740.860 966.960) (1741.060 967.680) in the abstract and at (1740.380 966.960) (1740.580 967.680) in the layout
   check_views: MISS  267 pins agree in direction, use, layer, edge and position, 1 do not

Not checked
-----------

The check compares one port of each interface, not every port, and shift mode is not modelled. The GDS
is checked for presence only, since the sign-off command reads the layout itself. The whole sign-off was
not run on these views.
