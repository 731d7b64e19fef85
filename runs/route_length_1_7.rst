Route length study for release 1.7
==================================

In release 1.6 the net that the ECO stage's slew repair buffered (``net16468``, behind ``load_slew16504``)
routes 485.7 um against 352.7 um of half-perimeter. This record measures how far every long net routes
beyond its placement, names the cause, and replaces the ratio that sizes the repair's buffers with sizing by
timing. Every figure comes from release 1.6's layout (build commit 63b7966, stage databases copied from run
release-1.6) unless a row names a trial. Trials ran on commit 61d7cb8 at ``GRADE=103``, 4 threads.

Long nets against their placement
---------------------------------

Each signal net was measured on ``7_route.odb`` (before the ECO stage): its pin box, its global route and
its routed wire by layer (the layout tool's wire length report), and the guides that global routing left.
Of 4,214 nets over 200 um routed, the routed length is 7.2% over the half-perimeter in sum and 2.7% at the
median. Only 271 route more than 1.3 times their half-perimeter, and 153 of those have nine pins or more, so
that the Steiner tree alone explains them. ``net16468`` is one of the other 118.

================ ====== ========== ============ ========== ============== ===============
Nets             Count  HPWL (mm)  Global (mm)  Routed     Routed / HPWL  Global / HPWL
================ ====== ========== ============ ========== ============== ===============
All over 200 um  4,214  1,995.2    2,321.0      2,139.0    1.072          1.163
Band (core)      1,973  795.5      912.7        838.8      1.054          1.147
Near an SRAM     1,323  604.4      695.9        638.0      1.056          1.151
Box over an SRAM 748    546.9      655.9        611.6      1.118          1.199
Middle column    170    48.5       56.4         50.4       1.041          1.164
================ ====== ========== ============ ========== ============== ===============

"Near" means within 30 um of an SRAM, and "over" that the pin box overlaps an SRAM by more than 5 um. The
middle column is the area between banks 0 and 1 and between banks 2 and 3, outside the band.

The excess is mostly vertical. The horizontal layers (Metal3 and Metal5) carry 1,649.4 mm against 1,591.5 mm
of horizontal span (1.036), and the vertical layers (Metal2 and Metal4) 489.6 mm against 403.7 mm (1.213).
Global routing is further out on both (1.101 and 1.408), and the router follows its guides, so that the
detours are already decided at global route.

Cause
-----

The detours come from one congested stretch of the band, between banks 0 and 2 at x 1,200 to 1,600 um,
where the west half of the band meets the middle column. In ``6_groute.congestion.rpt`` 2,444 of the 2,784
gcell edges over capacity are horizontal, and 6,180 of the 6,258 horizontal tracks over capacity lie in that
stretch, spread over the whole height of the band (the placement estimate in
``4_detail_place.congestion.rpt`` shows the same place). Those edges have 19 to 24 tracks of adjusted
capacity and 27 to 30 in use::

   comment: capacity:19 usage:28 congestion:9
   bbox = (1454.4000, 345.6000) - (1461.6000, 352.8000) on Layer -

The raw capacity is about 34 tracks (17 each on Metal3 and Metal5), so the layout tool reports every such
edge as having free tracks, and detailed routing ends with no violations. The global router still prices
the adjusted overflow, and takes nets around it in two ways:

* A net inside the stretch moves its horizontal trunk to another gcell row. ``net16468`` runs its Metal5
  trunk at y 454 to 461 um from x 1,318 to 1,627 um, about 45 um below its pins (y 490 to 527 um), and so
  carries 126.6 um of vertical wire (Metal4 114.5, Metal2 12.1) against 36.6 um of vertical span.
* A net that must cross the stretch to reach the middle column goes round bank 0. 81 long nets leave their
  pin box by more than 100 um, and take 45.6 mm of the 121.1 mm by which the guides exceed the
  half-perimeter. ``net8021`` (2 pins, 790 um half-perimeter) routes 2,101 um: west to the gap between banks
  4 and 0, up the gap, east along the 11 um strip above the SRAMs at the die's top edge, and down into the
  column. ``net7048`` (4 pins, 1,248 um) routes 2,790 um the same way.

A picture of the routed stretch (DEF of ``7_route`` read by the open tool, x 780 to 2,300 um) shows Metal5
solid across the band under bank 0 and sparse over the SRAM itself. The estimate after the tree cannot
foresee either detour, because it prices Steiner trees on the pin boxes.

Layer adjustment trial
----------------------

The block reserves half of Metal3 (``route_adjustments``: Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5
0.15). Global route alone was run on release 1.6's ``5_cts.odb`` with other Metal3 adjustments, in a script
that reads no timing. Its base case gave 4,199 edges over (the stage gave 4,161), so the comparison is among
the script's own runs.

================== ================ =============== ================== =========================
Metal3 adjustment  Tracks over      Guides of the   Nets more than     Long-net guides over HPWL
                   (adjusted)       long nets (mm)  100 um off box     (mm)
================== ================ =============== ================== =========================
0.5 (release 1.6)  7,553            2,126.1         90                 130.9
0.3                2,699            2,105.5         78                 110.3
0.15               648              2,113.8         85                 118.6
================== ================ =============== ================== =========================

Metal3 at 0.3 was then routed in full with the route stage (``runs/trials/metal3_adjustment.tcl`` as
``FLOW_TRIAL``, run folder ``build/trial_m3``):

========================================= ================ ================
Figure                                    Release 1.6      Metal3 at 0.3
========================================= ================ ================
Tracks over the adjusted capacity         7,552            2,724
Routing violations, antennas              0, 0             0, 0
Detailed route time                       56 s             38 s
Long nets routed (mm), over HPWL          2,139.0 (1.072)  2,129.5 (1.067)
Long nets of 2 to 8 pins over 1.3 x HPWL  118              110
All nets routed (mm)                      3,731.3          3,721.9
``_14692_`` routed (um), HPWL 508.8       607.3            535.7
Setup WNS at global route, clk (ns)       +0.060           -0.067
Setup WNS at route, clk (ns)              +0.932           +0.806
========================================= ================ ================

The adjustment removes two thirds of the overflow but shortens the long nets by 0.4%, and the stretch keeps
its detours (78 nets still leave their box). The 0.126 ns lost at route was not traced. It is not
recommended on its own. The fix at the cause is less demand in the stretch at placement, for example a lower
density or cell padding at the band's entry to the middle column. That was not tried, since it needs the
placement stages again. Removing every detour found above would save at most the 45.6 mm of the far detours
and the 20.6 mm of guide excess of the 663 long nets inside the stretch, about 3% of the long nets' wire.

Sizing the repair's buffers by timing
-------------------------------------

The ECO stage's slew repair on release 1.6 put in six buffers. Five (``load_slew16499`` to ``16503``) sit on
``scan_mode`` and the net behind it, which the modes hold constant, so they have no arrival. Only
``load_slew16504`` carries a timed path. Each size was timed on release 1.6's ``8_eco`` with its slow-corner
SPEF, from the inputs of the driver (``_38691_``, a ``sg13g2_a21oi_1``) to the buffer's loads, so that the
driver's delay into a larger input counts:

============== ============ ============ ==================== ======================
Buffer         Stage (ns)   Load slew    Estimate in the ECO  Area (um2)
                            (ns)         stage (ns)
============== ============ ============ ==================== ======================
sg13g2_buf_1   1.253        0.757        1.225                7.26
sg13g2_buf_2   1.030        0.394        1.037                9.07
sg13g2_buf_4   0.978        0.225        1.003                14.52
sg13g2_buf_8   0.901        0.158        0.931                23.59
sg13g2_buf_16  0.971        0.122        1.000                45.36
============== ============ ============ ==================== ======================

The ratio's choice, ``sg13g2_buf_16``, is 0.070 ns slower than ``sg13g2_buf_8`` and twice its area, because
its input slows the ``a21oi_1`` (0.703 ns of slew at the buffer's input against 0.561 ns), so the ratio does
not stand. ``flow/pje/eco.tcl`` now times each size from the repair's choice up and keeps the smallest within
5% of the fastest whose load slew is inside the repair's 0.9 ns. A buffer without an arrival keeps the
repair's size. The ECO stage was run again on a copy of release 1.6's ``7_route.odb`` (``build/trial_eco``):

============================================ ================ ================
Figure                                       Release 1.6      Timing sizing
============================================ ================ ================
``load_slew16504``                           sg13g2_buf_16    sg13g2_buf_8
Arrival at its loads, slow (ns)              5.604            5.500
Worst setup slack, eco (ns)                  +0.724           +0.724
Worst hold slack, eco (ns)                   +0.029           +0.029
Slew violations                              0                0
Slew repair buffers, their area (um2)        460, 5,608.3     460, 5,586.5
Cell area (um2)                              761,549          761,527
============================================ ================ ================

The endpoints of release 1.6's finding, ``u_block_buf.block_packed[44]`` and ``[60]``, keep +1.904 and
+2.011 ns of routed slack in both, because their worst paths no longer pass the buffer.

Not checked
-----------

* The slack correlation after the tree on the trial ECO layout, which needs the finishing stage and the
  views, and the sign-off command on either trial.
* A placement change at the congested stretch (density or padding).
* The 0.126 ns of setup lost at route with Metal3 at 0.3.
* The measuring scripts ran from a scratch folder and are not in the repository. The long-net figures
  use the layout tool's wire length report for the global and routed lengths and the stored guides for
  the detours, whose sum (2,116.2 mm) is below the report's global length (2,321.0 mm).
