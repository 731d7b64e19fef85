Where release 1.0's area and power go
=====================================

Release 1.0 (commit f014aca) has 806,044 um2 of standard cells without fill and draws 14.384 mW on the
bench's workload at the typical corner. This record splits both figures. The layout is run release-1's, read
from a build of commit 3c71ed4, whose layout is byte-identical. The power comes from the sign-off command's
power run on that layout (``base_power``), whose table gives each instance's internal, switching and leakage
power. Run breakdown-1 is this record's own work on those two runs, made with the scripts below at commit d51ba08
and e80c25d.

=================================== ==========================================================================
Command                             Gives
=================================== ==========================================================================
``scripts/area_breakdown.py``       Area by class and by stage, from ``1_synth.v``, the LEF sizes and every stage DEF
``scripts/power_breakdown.py``      Power by group and by unit, and the flops behind a clock gate
``make pass_power``                 The power of each pass and pause of the workload (``scripts/port_vcd.sh``,
                                    ``scripts/cut_vcd.py``, the layout tool's profile)
=================================== ==========================================================================

Area
----

The synthesized cells are counted at their synthesized masters, so the flops are the plain ``sg13g2_dfrbpq``.
A synthesized cell whose master changed adds the scan twin's extra area and, apart from that, its resizing.
Every other cell is sorted by its name or master. The total is the final DEF's, and the sign-off's
``cell_area_um2`` of release-1 is the same 8.0604e+05.

.. list-table:: Standard-cell area without fill, run breakdown-1 on release-1's layout
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share
     - Added at
   * - Logic as synthesized
     - 32,993
     - 558,619
     - 69.3%
     - synthesis
   * - Scan flops' extra area
     - 6,460
     - 93,768
     - 11.6%
     - floorplan, scan swap
   * - Timing repair (``rebuffer*``)
     - 6,262
     - 52,266
     - 6.5%
     - placement 6,510 (``global_placement -timing_driven``), CTS -971 and +723 (``repair_timing -setup``)
   * - Ties
     - 6,584
     - 47,784
     - 5.9%
     - placement, ``repair_tie_fanout``
   * - Clock trees (``clkbuf*``, ``hclk_delay*``)
     - 1,305
     - 27,534
     - 3.4%
     - CTS (``clock_tree_synthesis``, hclk delay chain)
   * - Hold cells (``hold*``)
     - 2,431
     - 20,915
     - 2.6%
     - CTS 2,257, ECO 174 (``repair_timing -hold``)
   * - Scan-enable trees
     - 939
     - 9,312
     - 1.2%
     - placement 925, CTS 14 (``build_scan_enable_tree``)
   * - Design-rule repair (``load_slew*``, ``fanout*``, ``max_cap*``)
     - 819
     - 8,392
     - 1.0%
     - placement 885, CTS -70, ECO 4 (``repair_design``)
   * - Upsizing
     - 1,585
     - 4,463
     - 0.6%
     - placement +3,391, CTS +2,244, ECO +20 (repairs' resizing)
   * - Reset trees (``_05438__tree*`` and two more)
     - 262
     - 2,693
     - 0.3%
     - placement, ``build_reset_trees``
   * - Port buffers (``input*``, ``output*``)
     - 252
     - 1,949
     - 0.2%
     - placement, ``buffer_ports``
   * - Antenna diodes
     - 4
     - 22
     - 0.0%
     - global route 1, route 3 (``repair_antennas``)
   * - Taps
     - 0
     - 0
     - 
     - 
   * - Synthesized cells removed
     - 2,583
     - -21,671
     - -2.7%
     - placement 2,499 (its repairs), CTS 84 (``repair_timing -setup``)
   * - Total
     - 
     - 806,044
     - 100%
     - 

The fill (58,933 cells, 474,995 um2) is left out. The layout holds no ``split*``, ``clkload*`` or tap cells. The
ties are the 5,235 ``sg13g2_tiehi`` and 1,365 ``sg13g2_tielo`` of ``repair_tie_fanout`` (RSZ-0042 in
``3_place.log``) less 16 on the scan outputs, which stitching replaces. The 18 ties of synthesis are in the
first row and were removed at placement. The areas are the LEF sizes, which put the synthesized cells at
558,619 um2 where the synthesis report's Liberty areas give 558,381 um2.

The stage DEFs show which step added each class. The ``rebuffer`` cells appear between ``2_floorplan`` (none)
and ``3_place`` (6,510, 54,926 um2). The only steps of ``flow/lib/place.tcl`` that add buffers there are the
timing-driven ``global_placement`` and ``repair_design``. Since ``repair_design`` reports exactly the 885
buffers of the design-rule class (571 ``load_slew``, 313 ``fanout``, 1 ``max_cap``), the 6,510 come from the
repair inside global placement::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 58715.801 um^2 (+8.62%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 734.832 um^2 (+0.10%)
   [INFO GPL-1013] Total timing-driven delta area: 59450.63 (+8.73%)
   [INFO RSZ-0038] Inserted 885 buffers in 832 nets.

The same stage removed 2,499 synthesized cells (21,205 um2), among them 2,119 of synthesis's 2,138 buffers,
360 inverters and its 18 ties, so the net growth from rebuffering at placement is about 33,700 um2. The area does not close
exactly against GPL-1013, because a DEF holds the result of the whole stage and cannot split resizing
(+3,391 um2 at placement) and removal between global placement and ``repair_design``. At CTS, ``repair_timing
-setup`` removed 1,212 buffers (971 of them ``rebuffer``), inserted 723 new ``rebuffer`` cells and resized
4,789 cells (RSZ-0059, RSZ-0040, RSZ-0051), and ``repair_timing -hold`` inserted 38 and then 2,219 hold
buffers (RSZ-0032). The clock tree is the 1,295 buffers of ``clock_tree_synthesis`` (CTS-0018, 1,253 and 42)
and the 10 ``hclk_delay`` buffers of ``flow/pje/clock.tcl``. The ECO's hold repair added 174 cells.

Power
-----

The groups below sum the internal and switching power of ``power/instances.tsv``, with leakage kept apart.
A cell's switching power is that of the net it drives, so the clock pins' capacitance is in the clock trees.

A flop's internal power is split by a least-squares fit, for each master, of the flops' internal power on the
toggle rates of their CLK, D, SCD and Q pins in ``activity/activity.tcl``. The fit gives 20.4 fJ for a CLK
transition of ``sg13g2_sdfrbpq_1`` (5,895 flops) and 19.9 fJ for ``sg13g2_sdfrbpq_2`` (565 flops), with R2
0.989 and 0.988. The Liberty tables of the CLK pin give 11 to 21 fJ an edge at small input slews. Each flop's
clock part is that coefficient times its CLK rate, and the rest is its data part. The split is therefore an
estimate. The data pins' own coefficients are collinear (Q comes out at -24 fJ) and mean little alone.

.. list-table:: Power by group, sign-off power run base_power, split by run breakdown-1
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - Flops, clock pins (estimate)
     - 7.354
     - 51.1%
   * - Clock trees
     - 4.639
     - 32.2%
   * - SRAMs
     - 1.166
     - 8.1%
   * - Buffers added in layout (repair, hold, trees of scan enable and reset, ports)
     - 0.426
     - 3.0%
   * - Flops, data (estimate)
     - 0.349
     - 2.4%
   * - Logic as synthesized, without flops
     - 0.291
     - 2.0%
   * - Clock gates (84 ``sg13g2_slgcp_1``)
     - 0.142
     - 1.0%
   * - Leakage, all cells
     - 0.017
     - 0.1%
   * - Total
     - 14.384
     - 100%

The clock network (trees, gates and flops' clock pins) takes 12.14 mW, 84% of the total. A flop counts as
gated when its CLK net leads, through buffers only, to the GCLK of a ``sg13g2_slgcp_1``. Of the 6,460 flops,
4,924 (76.2%) are gated, 6,243 are on ``clk`` and 217 on ``hclk``. The 1,536 ungated flops draw 6.24 mW at
their clock pins, 85% of the flops' clock-pin power.

.. list-table:: Power and gated flops by unit, base_power and run breakdown-1
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Clock pins (mW)
     - Flops
     - Gated
   * - Outside the units (clock trees, layout buffers, top-level logic)
     - 5.361
     - 0
     - 0
     - 
   * - ``u_hist``
     - 1.771
     - 1.670
     - 398
     - 0%
   * - ``u_scan_seq``
     - 1.499
     - 1.502
     - 358
     - 0%
   * - ``u_block_buf``
     - 0.879
     - 0.762
     - 2,185
     - 99.7%
   * - ``u_classify``
     - 0.797
     - 0.731
     - 210
     - 22.4%
   * - ``u_regs``
     - 0.671
     - 0.667
     - 159
     - 0%
   * - ``u_write_fifo``
     - 0.509
     - 0.532
     - 160
     - 0%
   * - ``u_axis_in``
     - 0.441
     - 0.414
     - 99
     - 0%
   * - ``u_bank0`` to ``u_bank7``
     - 1.250
     - 0.161
     - 360
     - 97.8%
   * - ``u_huff_lookup``
     - 0.296
     - 0.123
     - 672
     - 99.0%
   * - ``u_eob_corr``
     - 0.245
     - 0.182
     - 1,116
     - 96.1%
   * - ``u_read_handshake``
     - 0.237
     - 0.243
     - 61
     - 0%
   * - ``u_packer``
     - 0.234
     - 0.175
     - 624
     - 97.4%
   * - ``u_ahb_slave``
     - 0.166
     - 0.166
     - 51
     - 0%
   * - Reset synchronizers (three units)
     - 0.027
     - 0.025
     - 7
     - 0%

A unit's power includes its SRAM (the banks' 1.250 mW is mostly their macros). Cells that layout added carry no
unit in their names and are counted outside the units. ``u_write_fifo``'s clock pins exceed its total because
its data part comes out slightly negative in the fit.

Passes and pauses
-----------------

``scripts/port_vcd.sh`` rebuilds the locked bench with ``scripts/port_dump.sv`` bound into it, runs the
workload as the sign-off does (seed 1, 9.708 ns) and writes a VCD of ``pje_tb.dut``'s ports. The same module
prints the clock edge at which ``seq_active`` rises and falls, so every pass and pause has exact edges.
``scripts/cut_vcd.py`` cuts the VCD at those 40 edges. ``tools/power_windows.tcl`` plays the whole VCD and every
cut on the release layout with the sign-off's typical SPEF, constraints and macro views, and takes each
window's power as the energy between its two cuts over its length. A cut replayed twice gives the same energy
to eight digits, and another seed moves it by 3e-7.

.. list-table:: Power of passes and pauses, run breakdown-1 (``make pass_power``)
   :header-rows: 1

   * - Window
     - Length (us)
     - Power (mW)
   * - Encode pass of scan 1 (1,108 cycles)
     - 10.766
     - 14.045
   * - Pause before it (histogram read, table load)
     - 35.317
     - 9.100
   * - Encode passes of scans 0 to 6
     - 60.957
     - 16.958
   * - Counting passes of scans 0 to 6
     - 54.675
     - 17.633
   * - Pauses before an encode pass, scans 0 to 6
     - 223.313
     - 9.053
   * - Pauses after an encode pass, scans 1 to 6
     - 3.320
     - 9.211
   * - Whole run
     - 590.969
     - 11.949
   * - Whole run, sign-off (base_power)
     - 590.969
     - 14.384

The method reads 2.43 mW (17%) below the sign-off on the whole run. The passes' figures are low, because the
layout tool's simulation does not follow the RTL's data path, although it follows the pass sequence up to scan
6. The flop behind ``seq_active`` toggles 28 times in both up to 419.9 us, but 33 times against 40 over the
whole run. The ``m_axis_tvalid`` register toggles 28 times up to 168.6 us where the RTL's port VCD has 223,
and the tool reports 1,650 flops as hardly clocked, ``u_eob_corr.append_fill`` among them, which the RTL
clocks. From scan 7 on, passes and pauses read alike (11.1 to 14.5 mW), so those windows are left out of the
table. The pause figure of about 9.1 mW is the better one, since the data path is idle there in both
simulations and the ungated clock network accounts for most of it. Treat the pass figures as lower bounds.

Not measured
------------

- The reason why the layout tool's simulation leaves the RTL's data path was not found. The SRAM models and the
  random start states of its 64 runs were not examined.
- A pass and pause power by the sign-off's own activity method was not made, since that would mean changing
  one of its checks.
- The flops' clock and data split comes from a fit, not from Liberty with each flop's own slew and state.
- Cells that layout added were not traced to the units they serve.
- The area of the synthesized cells removed at placement cannot be split between the timing-driven global
  placement and ``repair_design``, and the placement stage's area does not close exactly against GPL-1013.
- No area or power was measured at another corner, or with scan shifting.
