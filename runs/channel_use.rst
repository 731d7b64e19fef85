Channel use
===========

The floorplan keeps four bank gaps and three channels free of rows for vertical wiring (see the
floorplan guide, section "Channels and gaps"). ``scripts/channel_use.tcl`` reads a routed database and
measures how much of each layer the router used there. It finds the macros by master and instance
name. A gap spans the facing edges of its two banks over the height they share. A channel spans the
row-free strip beside the histogram (north) or the code table (south-west, south-east), from the
macro's edge to the nearest row, over the macro's height.

For each region and layer the script sums the routed signal wire, clipped to the region along its
centre line, and counts the tracks of the layer's preferred direction that cross the region. The use
is the wire over the track count times the region's length in that direction. It also counts the
nets with wire in the region and gives the supply wiring's share of the region's area. It prints a
line for each of Metal1 to Metal5 and TopMetal1, and fails when a macro, a region, a layer, a track grid
or any routed signal wire is missing. Neither the specification nor the review sets a limit on
channel use, so the figure is a measure.

Run lead1
---------

Run lead1 (``build/lead1``) is a routed layout on the fixed outline of commit adec166. Its regions, as printed::

   channel_use: final of build/lead1
   channel_use: gap-4-0    x   792.58 to   823.14, y  619.92 to  956.38 um (30.56 x 336.46 um)
   channel_use: gap-1-5    x  3044.74 to  3075.78, y  619.92 to  956.38 um (31.04 x 336.46 um)
   channel_use: gap-6-2    x   792.58 to   823.14, y    7.56 to  344.02 um (30.56 x 336.46 um)
   channel_use: gap-3-7    x  3044.74 to  3075.78, y    7.56 to  344.02 um (31.04 x 336.46 um)
   channel_use: north      x  1707.36 to  1740.56, y  820.26 to  957.23 um (33.20 x 136.97 um)
   channel_use: south-west x  1678.08 to  1730.82, y    7.56 to  198.90 um (52.74 x 191.34 um)
   channel_use: south-east x  2147.46 to  2189.76, y    7.56 to  198.90 um (42.30 x 191.34 um)
   ...
   FIGURE channel_use_worst 23.8 south-west Metal4

The channel edges are within one site of the floorplan log (north 1707.44, south-west 1678.50,
south-east 2189.70 um), because the rows end on the site grid. The gaps are 30.56 and 31.04 um
against the planned 30.72 um, since the placer moved each bank by up to one site.

.. list-table:: Use of each layer's tracks, and nets with wire in the region, run lead1
   :header-rows: 1

   * - Region
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Nets
   * - Gap, banks 4 and 0
     - 0.0%, 0
     - 0.0%, 0
     - 0.8%, 2
     - 0.0%, 2
     - 2
   * - Gap, banks 1 and 5
     - 0.2%, 1
     - 0.0%, 1
     - 0.1%, 2
     - 0.0%, 2
     - 2
   * - Gap, banks 6 and 2
     - 0.0%, 0
     - 0.0%, 0
     - 0.0%, 0
     - 0.0%, 0
     - 0
   * - Gap, banks 3 and 7
     - 0.0%, 0
     - 0.1%, 1
     - 6.4%, 9
     - 0.2%, 6
     - 9
   * - North channel
     - 12.6%, 48
     - 9.2%, 77
     - 13.9%, 43
     - 1.3%, 8
     - 89
   * - South-west channel
     - 5.5%, 44
     - 7.7%, 102
     - 23.8%, 93
     - 6.2%, 44
     - 134
   * - South-east channel
     - 9.0%, 25
     - 1.9%, 40
     - 21.7%, 47
     - 1.8%, 22
     - 70

Metal1 and TopMetal1 carry no signal wire in any region, since the router uses Metal2 to Metal5.
The TopMetal1 straps cover 5.2% to 8.3% of each region's area, and the Metal5 straps over the SRAMs
reach 0.3% into the two east gaps. No other supply wiring lies in the regions.

The floorplan sizes each channel so that its signals take half of the Metal2 and Metal4 tracks. The
two layers together are used 13.2% in the north channel, 14.6% in the south-west and 15.4% in the
south-east. The gaps carry at most nine nets and 0.2% of Metal5, against the 64 read bits of each
outer bank. The specification has those bits climb to Metal5 in the gap, cross the inner bank and come
down in the middle channel. The router takes them from the bank's pin edge, which faces the band,
straight into the band instead, so the gaps are left almost empty.

The reference layout of commit deb0845 (``build/ref_pje``) has the same regions and gives a worst of
27.5% (south-west channel, Metal4), with the gaps at most 1.5% (Metal4, banks 4 and 0).

Closing layout, run final-2
---------------------------

``make measures`` on the layout of commit b975a92 (run final-2; the DEF is the same in the working build
that measured it and in the clean build of the sign-off) gave the same regions to the 0.01 um and::

   channel_use: 49782 routed signal nets, 3798830 um of wire in the block
   FIGURE channel_use_worst 44.0 south-west Metal4

.. list-table:: Use of each layer's tracks, and nets with wire in the region, run final-2
   :header-rows: 1

   * - Region
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Nets
   * - Gap, banks 4 and 0
     - 1.6%, 8
     - 0.1%, 11
     - 13.4%, 58
     - 3.7%, 59
     - 59
   * - Gap, banks 1 and 5
     - 1.2%, 6
     - 0.1%, 6
     - 5.4%, 30
     - 1.5%, 31
     - 31
   * - Gap, banks 6 and 2
     - 1.7%, 11
     - 0.3%, 13
     - 12.8%, 54
     - 3.5%, 54
     - 54
   * - Gap, banks 3 and 7
     - 0.0%, 0
     - 0.0%, 0
     - 0.0%, 1
     - 0.0%, 1
     - 1
   * - North channel
     - 8.3%, 46
     - 11.7%, 92
     - 42.0%, 71
     - 3.8%, 23
     - 105
   * - South-west channel
     - 5.6%, 59
     - 12.8%, 130
     - 44.0%, 130
     - 9.4%, 71
     - 186
   * - South-east channel
     - 3.3%, 33
     - 3.8%, 64
     - 13.1%, 61
     - 3.6%, 39
     - 96

The closing layout uses the channels about twice as much as lead1 did: Metal4 is 42.0% used in the north
channel and 44.0% in the south-west, against the half of the tracks that the floorplan sizes for. The two
west gaps now carry 54 to 59 nets each on Metal4 and Metal5, up to 13.4% of Metal4, and the east gaps
1 and 31 nets. So the gaps take some of the outer banks' wiring on the west side and little on the east,
and review finding R7's reason for them holds only in part. The sign-off run final-1 of the layout of
b447c06 gave a worst of 47.6% (north channel, Metal4).

Cross-check and failing inputs
------------------------------

The wire lengths and net counts on Metal2 to Metal5 were computed again from ``final.def`` of lead1
with a separate parser of the routed paths and their patches. All 28 pairs agreed, the lengths to the
printed 0.1 um and the net counts exactly. A first version added whole-micron lengths by integer division and missed up to 2 um a
region, and it counted wires that end exactly on a region's edge. Both were found by this comparison,
and the script now works in database units.

Every broken input below made the script print ``FAIL`` and exit with status 1.

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - ``MEASURE_STAGE=4_detail_place`` on lead1, not routed
     - no routed signal wire in build/lead1/4_detail_place.odb
   * - ``MEASURE_STAGE=2_floorplan`` on lead1
     - no routed signal wire in build/lead1/2_floorplan.odb
   * - a run folder without ``final.odb``
     - cannot read build/channels_h/missing/final.odb
   * - a copy of lead1's ``final.odb`` with the histogram renamed
     - no histogram

Not checked
-----------

The regions stop at the macro edges, so wiring in the macro halos above the band and beside the
channels' pins in the band is not counted. The use is a share of the tracks, not of the tracks free
of pin access and blockages. The cross-check above was made on lead1 only. ``make measures`` runs the
script on every finished layout.
