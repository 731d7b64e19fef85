Flow guide
==========

The flow takes a block from its RTL to a routed and extracted layout with timing views, in stages that
are make targets. Each stage reads the database that the stage before it saved in the run folder and
saves its own. The stage scripts in ``flow/lib`` serve every block. What belongs to one block stands in
``flow/<design>``, and the technology set-up in ``flow/tech`` turns the kit into the files that every
stage reads, together with the flow's defaults for estimation RC and stage margins. The tool that runs
each step is listed in the README of the tool layer. The figures below come from this block, ``pje``.

Running the flow
----------------

You run every target from the top of the repository, for example::

   make finish DESIGN=pje RUN_DIR=build/pje_trial THREADS=4

A target builds whatever it depends on. A stage runs again only when the content of one of its inputs has
changed, so unchanged sources reuse the databases already in the run folder. A full run from synthesis
to the views takes under 10 minutes with 4 threads on this block.

.. list-table:: Make variables
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``DESIGN``
     - ``pje``
     - Block folder under ``flow/``
   * - ``TOP``
     - ``pje_top``
     - Top module of the RTL
   * - ``RTL_FILES``
     - ``rtl/*.sv``, package first
     - Sources for synthesis
   * - ``SDC``
     - ``constraints/func.sdc``
     - Constraints of the main mode. Every other ``.sdc`` file in its folder is timed as a further mode.
   * - ``MACROS``
     - the block's three SRAM types
     - Kit SRAMs whose views the technology set-up copies and the stages read
   * - ``BUILD``
     - ``build``
     - Root of every output folder
   * - ``TECH_DIR``
     - ``$(BUILD)/tech``
     - Technology set-up. Make builds it only at the default place and takes any other folder as it is.
   * - ``RUN_DIR``
     - ``$(BUILD)/$(DESIGN)``
     - Run folder
   * - ``THREADS``
     - 4
     - Threads of each layout session
   * - ``FLOW_TRIAL``
     - empty
     - Tcl file read after the block's set-up, to try other settings without editing the block's files
   * - ``ROUTE_TIME_LIMIT``
     - 7200
     - Seconds after which detailed routing stops and keeps the violations left

Stages and databases
--------------------

Every layout stage writes its log as ``<stage>.log`` in the run folder, and the timed stages also write
their worst paths to ``<stage>.timing.rpt``. A stage that fails one of its checks keeps its files under a
``.failed`` name, so that make never takes them as done. The margin column gives the stage margin in force
while the stage times setup (see `Stage margins`_).

.. list-table::
   :header-rows: 1

   * - Target
     - Stage script
     - Block file
     - Reads
     - Saves in the run folder
     - Margin
   * - ``tech``
     - ``flow/tech/make_tech.tcl``
     - ``layer_rc_fit.tcl`` and ``stage_margins.tcl`` where the block has them
     - the kit
     - nothing (writes ``TECH_DIR``)
     -
   * - ``synth``
     - the synthesis script of the tool layer
     -
     - RTL and constraints
     - ``1_synth.v``
     -
   * - ``floorplan``
     - ``flow/lib/floorplan.tcl``
     - ``floorplan.tcl``
     - ``1_synth.v``
     - ``2_floorplan.odb``, ``.def``
     - placement
   * - ``place``
     - ``flow/lib/place.tcl``
     -
     - ``2_floorplan.odb``
     - ``3_place.odb``, ``.def``, ``.v``, ``3_place.chains``
     - placement
   * - ``detail_place``
     - ``flow/lib/detail_place.tcl``
     -
     - ``3_place.odb``
     - ``4_detail_place.odb``, ``.def``, ``.v``, ``4_detail_place.congestion.rpt``
     - placement
   * - ``cts``
     - ``flow/lib/cts.tcl``
     - ``clock.tcl``
     - ``4_detail_place.odb``
     - ``5_cts.odb``, ``.def``, ``.v``
     - after the clock tree
   * - ``route``
     - ``flow/lib/route.tcl``
     -
     - ``5_cts.odb``
     - ``6_groute.odb``, ``.def``, then ``7_route.odb``, ``.def``, ``.v``, ``.spef``
     - after the clock tree at global routing, none after detailed routing
   * - ``eco``
     - ``flow/lib/eco.tcl``
     - ``eco.tcl``
     - ``7_route.odb``
     - ``8_eco.odb``, ``.def``, ``.v``, SPEF of each round and corner
     - none
   * - ``finish``
     - ``flow/lib/finish.tcl``
     -
     - ``8_eco.odb``
     - ``final.odb``, ``.def``, ``.gds``, ``.png``, and in ``views/`` the netlists, abstract and SPEF per corner
     - none
   * - ``views``
     - ``flow/lib/finish.tcl``, one session a model or constraints file
     -
     - ``final.odb``
     - ``views/<top>_<corner>.lib`` for slow, typ and fast and ``views/<top>_<mode>.sdc``, each at every
       grade of ``VIEW_GRADES``
     - none

``make measures`` runs the project's own checks on the finished layout, among them the wire delay and slack
correlation scripts, which write their files to ``measures/`` in the run folder.

Files of a new block
--------------------

A new block needs its RTL, its constraints and four files in ``flow/<design>``, written in OpenROAD's Tcl.
Copy those of ``flow/pje`` and change what differs. You then run the flow with ``DESIGN``, ``TOP``,
``RTL_FILES``, ``SDC`` and ``MACROS`` set on the command line.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - What it does
   * - ``setup.tcl``
     - every stage, first of all
     - Sets the ``::flow(...)`` variables below
   * - ``floorplan.tcl``
     - the floorplan stage, after the netlist and constraints are read
     - Sizes the die, makes tracks, places macros and pins, swaps flops for scan flops
       (``swap_scan_flops``), puts the scan enable on every clock gate's test enable
       (``connect_gate_test_enables``), builds the power grid and sets the routing layers
   * - ``clock.tcl``
     - the clock tree stage, before repair
     - Builds the clock trees and checks them, and sets ``::flow(goals.cts)``
   * - ``eco.tcl``
     - the ECO stage, after the routed design is extracted at every corner
     - Runs the repair rounds on extracted wires and routes the changed nets again. It writes its rule check
       to the file named by ``drc_report``.

The variables of ``setup.tcl`` are these. The values are those of this block.

.. list-table::
   :header-rows: 1

   * - Variable
     - Used by
     - Meaning
     - Value on ``pje``
   * - ``top``
     - every stage
     - Top cell
     - ``pje_top``
   * - ``macros``
     - every stage
     - Macro masters whose LEF and Liberty are read
     - the three SRAM types
   * - ``sdc``
     - every stage
     - Main constraints, unless ``SDC`` is set
     - ``constraints/func.sdc``
   * - ``clocks``
     - timing reports, global routing
     - Clocks reported and judged against the goals
     - ``clk hclk``
   * - ``supply_nets``
     - supply check
     - Nets that every instance must reach
     - ``VDD VSS``
   * - ``margin_variable``
     - constraints
     - Tcl variable that holds the stage margin while the constraints are read
     - ``pje_stage_margin``
   * - ``margin.<stage>``
     - constraints
     - Name in ``margins.tcl`` of the margin of a stage
     - placement margin at floorplan, place and detail_place, post-CTS margin at cts
   * - ``site``, ``core_size``, ``core_margin``, ``macro_halo``, ``utilization``, ``aspect``
     - floorplan, floorplan check
     - Row site, fixed core size and die margin in um, halo round macros in um, utilization target and
       aspect ratio
     - ``CoreSite``, 3853.44 x 952.56, 7.56, 5.04, 0.46, 4.0
   * - ``signal_layers``
     - floorplan, clock tree, routing
     - Lowest and highest signal routing layer
     - ``Metal2 Metal5``
   * - ``pin_file``
     - floorplan, floorplan check
     - File of ``place_pin`` commands that places every signal pin, written by ``scripts/pin_places.py`` from
       a routed DEF; empty lets the pin placer place them in the channels
     - ``flow/pje/pins.tcl``, release 1.1's pins
   * - ``scan_map``, ``flop_pattern``, ``tie_pattern``, ``tie_span``
     - scan swap and stitching, placement
     - Flop to scan flop pairs, flop masters that must have a pair, tie cells, and the widest cluster in um
       of pins that a shared tie drives
     - four pairs, ``sg13g2_*df*``, ``sg13g2_tie*``, 80.0
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - scan stitching, placement
     - Port names; the scan enable gets its buffer tree at placement
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - ``constant_ports``
     - finishing
     - Ports that the modes hold constant by case analysis. The finishing stage lifts their case analysis and
       fails on any slew over the limit, since the layout tool's timer gives a constant net no slew.
     - ``scan_en scan_mode``
   * - ``scan_chains``, ``chain_limit``, ``chain_column``
     - scan stitching, floorplan check
     - Chain indices of each clock, most flops on one chain, column width in um for the chain order
     - chains 0 to 14 on ``clk`` and 15 on ``hclk``, 600, 20.0
   * - ``slew_margin``, ``cap_margin``
     - placement, clock tree, routing
     - Margins of design rule repair in percent
     - 30, 20
   * - ``timing_driven``, ``density``
     - placement
     - Timing-driven global placement and target density
     - 1, 0.60
   * - ``max_fanout``
     - checks, clock tree
     - Fanout limit, also the size of the clock leaf clusters
     - 8
   * - ``goals.<stage>``
     - timing reports
     - Worst setup slack in ns that each clock should reach, reported as met or missed. At global routing a
       missed goal gets one round of setup repair.
     - ``clk -0.485 hclk -0.625`` at placement
   * - ``route_estimate``, ``route_adjustments``
     - detailed placement, routing
     - Congestion estimate after detailed placement, and the capacity taken off each layer
     - 1, ``Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15``
   * - ``clock_gate_pattern``, ``clock_gate_pin``, ``clock_gate_test_pin``, ``gate_lead``
     - floorplan, placement, clock tree
     - Clock gate masters, clock pin and test enable pin, and the lead in ns that a gate's clock pin takes over
       its registers while the clocks are ideal, for subtrees of one, two and three or more levels
     - ``sg13g2_*lgcp*``, ``CLK``, ``SCE``, ``0.39 0.60 0.66``
   * - ``hold_margin``, ``eco_hold_margin``, ``hold_scope``
     - clock tree, ECO
     - Hold slack in ns that hold repair aims at on estimated wires after the tree, and on extracted wires
       in the ECO, and which ends hold repair pads (see `Hold margins`_)
     - 0.08, 0.03, ``missed_only``
   * - ``cts_setup_scope``, ``groute_setup_scope``
     - clock tree, routing
     - What the setup repair after the tree, and the round on the global routes when a clock misses its goal
       there, may change (see `Setup repair after the tree`_)
     - ``sizes_only``, ``sizes_only``
   * - ``spare_kinds``, ``spare_clock_gate``, ``spare_diode``, ``spare_tie``
     - placement, spare rules
     - Kind name, cell and count of each spare in a group, the kind that clocks the group's flops, the
       diode cell left unconnected, and the tie cell and pin of the spares' own ties
     - 12 kinds and 17 cells, ``slgcp``, ``sg13g2_antennanp``, ``sg13g2_tielo L_LO``
   * - ``spare_control``, ``spare_control_except``
     - placement, spare rules
     - Instance patterns of the control registers that the groups serve, and those left out
     - six units, ``u_eob_corr.g_word*``
   * - ``spare_distance``, ``spare_reach``, ``spare_spread``
     - placement, spare rules
     - In um: the distance within which every control register must have a whole group, the distance from
       the registers within which the step puts group centres, and the most that a spare may lie from its
       group's centre
     - 100.0, 65.0, 30.0
   * - ``spare_grid``, ``spare_row_end``, ``spare_rows``, ``spare_tie_split``
     - placement
     - In um: pitch of the candidate centres, and their least distance from a row's end; rows of a group
       before legalization; widest cluster of pins on one spare tie before legalization
     - 20.0, 15.0, 4, 20.0
   * - ``spare_clock_groups``, ``spare_spacing``, ``spare_clock_reach``
     - placement, spare rules, finishing
     - Least number of groups by each listed clock's control registers and their least spacing in um, and
       the distance in um within which each spare gate must find an ungated clock leaf with room
     - ``hclk 4``, 40.0, 300.0
   * - ``reset_pin``, ``buffer_pattern``, ``tree_input``, ``tree_output``
     - placement
     - Asynchronous reset pin of the flops, buffers that the reset and scan enable trees replace, and the tree
       buffer's pins
     - ``RESET_B``, ``sg13g2_buf_*``, ``A``, ``X``
   * - ``tree_pin_ff``, ``tree_wire_ff_per_um``, ``tree_buffers``
     - placement
     - Load of a reset or scan enable pin and of a um of star wire in fF, and the tree buffers with the load each
       may drive
     - 4.8, 0.13, ``sg13g2_buf_1`` 45 to ``sg13g2_buf_16`` 800

The flow fills in what the block leaves unset. Global routing takes the post-CTS margin and a goal of
minus that margin on every clock, and the routed stages take a margin of zero and no goals.

The constraints must add the stage margin to the setup uncertainty of every clock. Read the variable named
by ``::flow(margin_variable)`` and take zero when it does not exist, as the functional constraints of this
block do, since sign-off never sets it.

Technology set-up and defaults
------------------------------

``make tech`` writes the technology set-up to ``TECH_DIR``:

* ``tech.lef`` without TopMetal2, the cell LEF, and the slow, typical and fast Liberty of the cells and of
  each macro in ``MACROS``;
* ``dont_use.txt`` and ``hold_cells.txt``, each entry with its reason;
* ``layer_rc.tcl``, the estimation RC of every layer and via and the wire RC of the placement estimate;
* ``margins.tcl``, the stage margins.

The estimation RC and the margins come from two files in ``flow/tech/defaults``:

* ``layer_rc_fit.tcl``, the per-layer RC fitted to a routed block's extraction, nominal, with the run, the
  command and the fit quality in its head;
* ``stage_margins.tcl``, one ``set flow_<stage>_margin`` line in ns for each stage, with the basis in its
  comments. ``flow_place_margin`` and ``flow_cts_margin`` must be there.

A new block uses the defaults as they are. When a block has a file of the same name in its own folder, the
set-up takes that file in place of the default, and make hashes whichever file is used, so a change to
either rebuilds the set-up, and every stage whose inputs then differ runs again. The set-up checks both files and stops on any line that is
not a layer or wire RC, or not a margin of 0 ns or more. ``flow_routed_margin`` is refused, since the flow
holds it at zero once wires are extracted. ``margins.tcl`` also repeats each margin under the earlier
``pje_`` name, which the set-up of this block still reads.

The set-up writes every estimation capacitance 1.12 times the fit, and marks this in ``layer_rc.tcl`` as
``::layer_rc_capacitance_scale``. Setup is timed routed on the slow view, whose capacitance is the nominal
extraction times 1.12, so the estimates before routing are compared on equal terms. Via resistance is the
technology LEF's (20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1) and is not fitted. Metal1 carries no long
net and keeps the kit's resistance and the LEF's area and edge capacitance of a minimum-width wire.

Fitting your own RC
~~~~~~~~~~~~~~~~~~~

Once a block has a routed run with its views, you can fit the RC to its own extraction with one command::

   make refit_rc DESIGN=<design> RUN_DIR=build/<run> RUN_COMMIT=<commit> RC_FIT=flow/<design>/layer_rc_fit.tcl

The target writes the placement estimate of ``final.odb`` into ``refit_rc/`` of the run folder, then fits
each layer's R and C by least squares on the relative error of every net of 200 um or more, from the
lengths per layer in ``final.def`` and the totals in ``views/<top>_typ.spef``. The placement wire RC is
scaled so that the estimate's median total R and C per net meet the extraction's. ``TECH_DIR`` must be the
set-up that built the run, because that scaling starts from its ``layer_rc.tcl``. ``RUN_COMMIT`` names the
commit of the layout in the file's head and is the current commit unless you give it. Without ``RC_FIT``
the target writes over the defaults.

The fit prints a table of each layer with the nets that have at least 80% of their wire on it, the median
ratio of extracted over estimated total C and R, and the share within 10%, before and after the fit. The
same figures go into the file's head. Take a fit when its layers carry enough nets to be trusted, then run
``make tech`` and the flow again, and commit the file with the run that made it. A layer with under 2% of
the wire keeps its starting value.

Layer RC
--------

The defaults are the fit to route-1, the first routed run of this block (layout of commit 79d0dc6), on its
3,961 nets of 200 um or more. The values are nominal, before the slow corner's scaling. The fit quality is
the median of extracted over estimated total per net, with the share within 10%, on the nets with at least
80% of their wire on the layer. It is given on route-1 and on measures-4, the layout of commit deb0845,
which was built with this fit.

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - Nets on route-1
     - Fit quality on route-1, C and R
     - Nets on measures-4
     - Fit quality on measures-4, C and R
     - Run
   * - Metal1
     - 8.546
     - 0.0688
     - 0
     - no wire, kept
     - 0
     - no wire
     - kit R, LEF C
   * - Metal2
     - 0.436
     - 0.1866
     - 3
     - 0.930 (67%), 1.000 (100%)
     - 7
     - 0.743 (0%), 1.001 (100%)
     - route-1
   * - Metal3
     - 0.438
     - 0.1794
     - 217
     - 0.991 (46%), 1.000 (100%)
     - 210
     - 0.944 (43%), 1.000 (100%)
     - route-1
   * - Metal4
     - 0.439
     - 0.1232
     - 230
     - 1.004 (40%), 1.000 (100%)
     - 168
     - 1.049 (46%), 1.000 (100%)
     - route-1
   * - Metal5
     - 0.439
     - 0.1559
     - 833
     - 1.070 (25%), 1.000 (100%)
     - 768
     - 1.010 (28%), 1.000 (100%)
     - route-1

.. list-table:: Wire RC of the placement estimate
   :header-rows: 1

   * - Direction
     - R (ohm/um)
     - C (fF/um)
     - Extracted over estimated on measures-4, C and R
     - Run
   * - across
     - 1.027
     - 0.1684
     - 0.957, 0.934
     - route-1
   * - upright
     - 1.460
     - 0.2103
     - 0.957, 0.934
     - route-1

The extraction gives Metal2 to Metal5 the same resistance per um, which the fit meets on every net. The
capacitance of a layer is within 10% on only a quarter to a half of its nets, because most of a long net's
capacitance is coupling to its neighbours. The placement values are about twice the layer resistance, since
Steiner trees are shorter than the routes and carry no via stacks. On measures-4 the placement estimate read
4.5% above the extraction in C and 7% above in R, which errs on the safe side for slack.

A refit from measures-4 (refit-1) moved Metal3 and Metal5 capacitance by 4.5% and 2.8% down, Metal4 by
0.1%, the resistance by 0.2% at most and the placement values by 4 to 7% down. Metal2 moved by 19% on 7
nets. The defaults were kept, since the refit did not reproduce them and the estimate errs on the safe side.

The specification asks that estimated wire delay be within 10% of the extracted delay on 90% of the nets
over 200 um, on every layer. The wire delay script gives these figures for the worst layer at global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - RC
     - Worst layer within 10%
   * - route-1
     - commit 79d0dc6
     - kit
     - 15.8% (Metal4)
   * - fit-1
     - commit 79d0dc6
     - fit
     - 14.3% (Metal2)
   * - corr
     - commit e2b7300
     - fit at the slow corner
     - 25.4% (Metal3)
   * - measures-4
     - commit deb0845
     - fit at the slow corner
     - 24.3% (Metal3)

On measures-4 the median ratio at global routing was 0.92 to 0.99 on every layer, and the miss is scatter
between nets rather than a bias of the layer values. No per-layer constant is expected to reach the target
on this block. The layer RC fit record and the wire delay correlation record give the details.

Stage margins
-------------

Timing before routing is an estimate. At placement the clocks are ideal and every wire is a Steiner tree,
and after the clock tree the wires are still estimated. The flow therefore adds an extra setup uncertainty
at these stages, on top of the specification's 3% of the period, so that their slack is not more
optimistic than the routed, extracted slack. The specification allows an optimism of at most 3% of the
period on the 1,000 worst endpoints: 0.250 ns on ``clk`` at 120 MHz, the grade at which the layout is built
(0.291 ns at 103 MHz). ``scripts/slack_correlation.tcl`` takes the limit from the functional period.

When the flow reads the constraints for a stage, it sets the variable named by
``::flow(margin_variable)`` to that stage's margin, and the constraints add it to the setup uncertainty
of every clock. The margin is in ns and the same on every clock, which leaves ``hclk`` with the larger share
of its period. Hold uncertainty stays at 50 ps. The stages from detailed routing on set it to zero and sign-off
never sets it, so you time them against the specification's uncertainty alone. Note that a margin on the clock
uncertainty does not reach a path that a maximum delay times with ``-ignore_clock_latency``. On this block
these are the crossings between ``clk`` and ``hclk`` and the reset ports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Name
     - Value (ns)
     - Largest need on the closing flow (ns)
     - Reserve
     - Runs
   * - placement
     - ``flow_place_margin``
     - 0.75
     - 0.61 (t3 of release 1.7, functional mode, at 1.05)
     - 0.10, the spread between margins-D and -E at the same margin, rounded up
     - t3, t4
   * - after the clock tree
     - ``flow_cts_margin``
     - 0.39
     - 0.27 (t3, both modes, at 0.36)
     - 0.12, the spread between margins-A and -B at the same margin
     - t3, t4

Release 1.7 measured the needs again at 8.333 ns, on the flow with the SRAM clocks' lead and the block
buffer's split gates (release 1.7 record). At the margins of 1.05 and 0.36 ns, which rested on the runs at
9.708 ns below, trial t3 needed 0.61 and 0.27 ns. The placement margin came down to 0.75 ns and the margin
after the tree went up to 0.39 ns. Trial t4 checked them at the values they set: it needed 0.47 and 0.13 ns
(optimism -0.031 and -0.013 ns), and its routed slack was +0.293 ns in the flow against +0.151 ns in t3.

.. list-table:: Needs at 8.333 ns, limit 0.250 ns
   :header-rows: 1

   * - Run
     - Placement margin (ns)
     - Post-CTS margin (ns)
     - Placement need, functional / shift (ns)
     - Post-CTS need, functional / shift (ns)
     - Routed clk slack (ns, flow)
   * - t3
     - 1.05
     - 0.36
     - 0.61 / 0.51
     - 0.27 / 0.27
     - +0.151
   * - t4
     - 0.75
     - 0.39
     - 0.47 / 0.47
     - 0.13 / 0.10
     - +0.293

The values at 9.708 ns were 1.05 and 0.36 ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Value (ns)
     - Largest need on the closing flow (ns)
     - Runs
   * - placement
     - 1.05
     - 0.89 (margins-E, functional and shift mode alike)
     - margins-D, -E
   * - after the clock tree
     - 0.36
     - 0.24 (margins-A, at a margin of 0.30)
     - margins-A, -B, -D, -E

Each need is measured on a routed run with ``scripts/slack_correlation.tcl``. The slack of the stage, with its
margin, is compared with the routed slack of the slow view on the 1,000 worst routed endpoints of each mode,
and the largest optimism of those timed by a clock is taken. On such an endpoint a larger margin lowers the
optimism by the same amount, so the need is the margin in force plus that optimism less the limit. The need
also moves with the margin, since the margin decides how much placement repairs, so the value is checked at
the margin it sets.

.. list-table:: Needs on the closing flow (clock gates from synthesis, shared ties), commit be169e8 and later
   :header-rows: 1

   * - Run
     - Placement margin (ns)
     - Post-CTS margin (ns)
     - Hold margin (ns)
     - Placement need, functional / shift (ns)
     - Post-CTS need, functional / shift (ns)
     - Routed clk slack (ns, flow)
   * - margins-A
     - 1.45
     - 0.30
     - 0.15
     - 0.56 / 0.53
     - 0.24 / 0.24
     - +1.280
   * - margins-B
     - 0.90
     - 0.30
     - 0.15
     - 0.80 / 0.51
     - 0.12 / 0.12
     - +1.031
   * - margins-D
     - 1.05
     - 0.36
     - 0.15
     - 0.79 / 0.79
     - 0.09 / 0.09
     - +1.319
   * - margins-E
     - 1.05
     - 0.36
     - 0.08
     - 0.89 / 0.89
     - 0.09 / 0.06
     - +1.324

The earlier values, 1.45 and 0.30 ns, rested on runs lead5 and lead7 of a flow without the clock gates from
synthesis, and at 1.45 ns placement read 0.29 ns pessimistic on every endpoint of final-2. The placement margin
costs little area on this flow: margins-B at 0.90 ns had 5,469 timing repair buffers against 5,694 at 1.45, since
most of them come from the fanout limit of 8 (see the breakdown record of release 1.0).

Hold margins
~~~~~~~~~~~~

Hold repair after the clock tree aims at ``::flow(hold_margin)`` on estimated wires, and the ECO aims at
``::flow(eco_hold_margin)`` on extracted wires at the fast corner. ``scripts/hold_correlation.tcl`` compares
the hold slack of each endpoint after the clock tree stage with the routed, extracted slack at the fast
corner. On margins-E the estimate was optimistic by at most 0.052 ns on register paths, 0.071 ns on scan
shift paths and 0.154 ns on SRAM inputs, and by 0.020 ns or less on 95% of the 1,000 worst endpoints. The
stage therefore aims at 0.08 ns and leaves the SRAM inputs to the ECO, which repairs where the extracted wires
show a miss. At 0.15 ns the stage put in 2,279 hold cells (margins-D), against 659 at 0.08 ns. The ECO aims
at 0.03 ns, since sign-off read the worst hold at the fast corner 0.018 ns above the ECO's own extracted
view on release 1.0 (0.105 against 0.087 ns).

Both repairs run with the hold scope ``missed_only``, so that only the ends under the margin are padded
(the layout tool's option for each scope is in ``tools/README.rst``). Without it the layout tool also pads
ends that meet the margin narrowly: on trial r4 of release 1.3 the ECO put in 805
hold buffers for 19 ends that missed, and with it 20 (trial holda), about 6,000 um2 less.

On measures-4 every one of the 1,000 worst endpoints is timed by a clock, since each scan port is now timed
against the clock of its own chain. After the clock tree every endpoint is within the limit, the worst by 0.208 ns.
At placement four endpoints are over the limit. ``scan_out[12]`` is 0.962 ns optimistic, the block
buffer's clock gate enable 0.384 ns and two DC predictor bits 0.316 and 0.308 ns. All four are moved by the
clock tree, which placement takes as ideal. A placement margin of 1.07 ns would cover them, at a cost on
every other path. The measures-4 record of the runs table and the slack correlation record give
the figures.

Setup repair after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the trees are built, a few ends miss setup, mostly clock gates' enables whose gate the tree clocks
early. The setup repair there runs with the scope ``::flow(cts_setup_scope)``, ``sizes_only``: it sizes cells
and neither puts in nor takes out buffers, so that the buffer trees that placement timed are the ones that
are routed. With every move free (scope ``all``, up to release 1.3) the repair also rebuilt buffer trees on
paths that met, for area: on release 1.3's layout it took out 1,032 buffers and put in 873, the trees of the
sequencer's configuration registers became chains of the smallest buffer, and placement's estimate was 1.055
ns optimistic on nine endpoints behind them. With ``sizes_only`` release 1.4 reads 0.019 ns at placement, at a
cost of about 4,000 um2 of cells and 0.36 ns of routed setup slack (release 1.4 record, with the trace).
Repair of the failing paths alone (scope ``failing``) changed nothing on this block. The round of repair
on the global routes, which runs only when a clock misses its goal there, repairs slew and load first and
then setup, with ``::flow(groute_setup_scope)``, also ``sizes_only``: with every move free it made the same
rebuild one stage later (trial fc1). In the other order the slew repair's buffers undid the setup repair
(trial r19-f3: clk -1.348 ns before the round, -1.669 ns after it). Where the round cannot reach the goal,
the flow stops before detailed routing (trial fc2). The scopes' options are in ``tools/README.rst``.

Hold before routing is estimated with the same slow-corner capacitance at the fast corner, where the
extracted view reads 12% down, so hold looks somewhat better before routing than after. The ECO repairs hold
on the extracted wires at both corners.

.. list-table:: Slack figures of the runs named above
   :header-rows: 1

   * - Run
     - Layout
     - Worst optimism at placement (ns)
     - Worst optimism after the clock tree (ns)
     - Routed setup slack (ns)
   * - corr
     - commit e2b7300
     - 0.183 timed by a clock, 2.150 by a maximum delay
     - 0.172 timed by a clock, 0.382 by a maximum delay
     - +0.903 (flow, slow view)
   * - measures-4
     - commit deb0845
     - 0.962, 4 endpoints over 0.291
     - 0.083, none over
     - +0.750 (flow, slow view)
   * - signoff-3
     - commit deb0845
     - not measured
     - not measured
     - +1.144 (sign-off, slow corner)
   * - final-2
     - commit b975a92
     - -0.294, none over 0.291 (pessimistic on every endpoint)
     - 0.044, none over
     - +0.773 (flow, slow view)

Margins by path class
---------------------

Before the clock tree, the worst optimism comes from four classes of path. Three are treated where they
arise, so that placement sees what the tree and repair will build, and only the last takes the stage margin.
No class has a margin of its own.

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Treatment
     - Basis
   * - Clock gate enables
     - The tree clocks a gate 0.38 to 0.85 ns ahead of its registers, which ideal clocks do not show.
     - While the clocks are ideal, each gate's clock pin is given the lead of its subtree,
       ``::flow(gate_lead)`` of 0.39, 0.60 and 0.66 ns for one, two and three levels of eight, and its
       output is set back to zero.
     - medians of the 84 gates of the routed layout of commit deb0845, by levels
   * - Reset recovery
     - Repair strung the core reset's 1,758 pins behind 302 buffers up to 19 deep, most of them
       ``sg13g2_buf_1``, after placement.
     - A tree built once after global placement, clusters of at most eight by location, each buffer
       sized from its load, the top beside the driver, and kept from later repair.
     - lead1: 4 levels, 253 buffers, 2.2 ns to the pins at placement
   * - Crossings in the shift mode
     - The tester clocks ``clk`` and ``hclk`` in phase, and ``hclk`` came out a nanosecond earlier,
       so hold repair padded and slowed the crossing paths after placement, most of all in the ECO.
     - Every mode is loaded before the trees, and a chain of ``sg13g2_buf_2`` at the ``hclk`` root brings
       its mean insertion to that of ``clk``.
     - lead1: ten buffers, ``hclk`` 1.966 ns against ``clk`` 1.976 ns
   * - Data paths through high-fanout nets
     - Repair rebuilds the buffer trees of configuration and control nets after placement. On lead1
       ``u_scan_seq.cfg_al[1]`` to ``u_block_buf.t_data[65]`` grew by 1.23 ns, and the tree's skew of up to
       0.25 ns adds to it.
     - The placement stage margin of 1.45 ns.
     - need on lead1, 1.08 ns, and on lead5, 1.45 ns
   * - Block buffer paths padded for hold
     - The block buffer's registers sit behind its clock gates, and the ECO added about 400 hold cells on
       extracted wires (lead2, lead5) that no stage before it had timed, most on these paths.
     - The clock tree stage repairs hold to 0.15 ns instead of 0.10 ns, so most hold cells come before
       routing, where the post-CTS estimate sees them. The placement margin covers the rest.
     - lead7: 2,386 hold cells at the tree stage and 190 in the ECO

Clock gates and tie cells
-------------------------

Synthesis turns the enables of registers into clock gates (``sg13g2_slgcp_1``) besides the gates that the
RTL instantiates. It does so only for registers whose asynchronous clear is timed, and every clear of this
block passes the ``scan_mode`` reset bypass, so the synthesis script sets ``pje_synthesis_view``. The
functional constraints then time ``rst_n``, ``hresetn`` and ``scan_mode`` as inputs of their clocks instead
of holding ``scan_mode`` by case analysis and bounding the resets by exceptions. The layout and sign-off read
the constraints without it. The equivalence check proves the gated netlist equal to the RTL. On the closing
flow synthesis adds 163 gates over 881 register bits, and 5,805 of the 6,460 flops run behind a gate.

A gate from synthesis has its test enable tied low. The floorplan stage connects it to ``scan_en``
(``connect_gate_test_enables``), so that shift clocks every register, and stops if a test enable is driven
by anything but a tie or the scan enable. The gates then take the planned lead at placement and join the
scan enable's gate tree at the clock tree stage like the RTL's own.

Placement starts with a tie cell for each tied pin, most of them ``RESET_B`` of flops without a reset. Once
the cells are placed, ``share_tie_cells`` rebuilds the ties of each kind over clusters of at most the fanout
limit and at most ``::flow(tie_span)`` um wide and high, found by halving the pins by their places as the
reset trees are, and keeps their nets from repair. A macro's pins share ties only among themselves, so that
no tie net runs between macros. On the closing flow of release 1.1, at a span of 40 um, 6,584 ties became
1,308, about 38,000 um2 less, and the longest tie net is 133 um. Release 1.3 shares them over 80 um, since a
tie net carries a constant and its length costs no timing: trial tie80 took the same pins to 914 ties. Ties
on ports are left alone.

Spare cells
-----------

The placement stage places groups of spare cells by the control registers once the chains are stitched and
the ties shared, and before the reset and scan enable trees are built (``place_spare_groups`` in
``flow/lib/spares.tcl``). The floorplan guide gives the plan, and the block's settings give its kinds,
distances and grid. The step legalizes the placement, chooses group centres from the grid so that every
control register has one within ``spare_reach``, adds groups by the registers of each clock in
``spare_clock_groups``, lays each group's cells around its centre, and connects them:

* the flops' ``RESET_B`` to the reset net of the nearest control register with a reset, and every ``SCE`` to
  the scan enable, so that the tree builders take them in;
* the flops' ``CLK`` to the group's clock gate, whose clock pin is tied low;
* every other input to the group's own tie cells, at most the fanout limit each.

The spare cells other than the flops and gates, and their tie and clock nets, are kept from repair at once,
and the flops and gates once the clock tree stage has built the gates' scan enable tree, because the tree
builders reconnect their pins and stop on a cell that may not be touched. Detailed placement locks the
spares. The detailed placement and finishing stages and ``make check_floorplan`` hold them to the spare
rules of ``flow/lib/spare_rules.tcl``, and ``make doc/spares.png`` draws them.

Unused spare flops are unclocked to the timer, since their gates are tied off. The stages' check of
unclocked registers names them and passes, and fails on any other. A block without spares sets
``spare_kinds`` empty.

Metal-only changes
------------------

A change after tape-out is made on the release's routed database with its spare cells, and every cell keeps
its master and place. The block lists the change in ``flow/<design>/metal_eco.tcl``: the spares that it takes,
each connection as cell, pin, the net that the pin leaves and the net that it joins, the number of nets that
the change cuts or makes, and the signal layers that its wires may use. The patches of the RTL, the model and
the benches go into ``eco/``, and ``signoff/<design>_eco.toml`` judges the result. You then run::

    make eco_source eco_test eco_bench    # the patched copy and its tests
    make eco_synth eco_layout             # the patched RTL's netlist, and the changed layout
    make eco_finish eco_views eco_measures

``make eco_layout`` runs three steps in ``build/<design>_eco``:

================= ============================== ===========================================================
Step              Script                         Output
================= ============================== ===========================================================
Patch             ``flow/lib/metal_patch.tcl``   the connections, checked against the start database, and
                                                 the patched DEF with the changed nets' wires taken off
Route             ``flow/lib/metal_route.tcl``   the changed nets routed on the change's layers, with every
                                                 other net held as special wires, then spliced into the
                                                 patched DEF by ``scripts/splice_def.py``
Checks            ``flow/lib/metal_eco.tcl``     the plan's connections, open nets, antennas, the new chain
                                                 record ``8_eco.chains``, and the stage database ``8_eco``
================= ============================== ===========================================================

The router rebuilds the whole wire of every net that it routes, a net that only gains a pin included, and a
plain incremental route also moves the neighbours and the clock trunks. The route step therefore holds every
other net as a special net with its shapes copied into special wires, so that the router can neither move nor
cross them. Two rules follow for the plan. Every tapped net must keep to the change's layers in the release,
since its wires on other layers would be lost, and the patch step stops on one that does not. A spare pin
that the change connects must be free of held Metal2, because the release never wired it and others' wires may
lie over it; the route step stops with no access point to such a pin. Choose another spare of the same kind.
``METAL_FREE=1`` lets the router move the nets that cover a pin, which adds them to the rerouted nets.

The finishing stage and the views then run on the changed layout, with the change's spares taken out of the
spare rules. ``make eco_measures`` runs the four-state reset check on the patched RTL, the shift simulation with
the new chain record, the views check, ``make eco_timing`` (the paths through every changed net and the
registers below every changed clock net, one session a corner and mode) and ``make eco_masks``, which holds
the final DEF to the release's outside the routed nets and the masks of the layers that the change must leave
(``scripts/compare_wiring.py``, ``scripts/mask_compare.py``). ``make eco_plan_timing`` times the plan on the
release's layout before the change is made.

The held masks are listed in ``ECO_HELD_MASKS`` of ``flow/eco.mk`` by their names in the kit's layer
properties (``sg13g2.lyp``), as layer and purpose, for example ``Metal1.drawing`` and ``Metal1.pin``. The
comparison takes their GDS numbers from that file and fails on any held layer that differs. A name that the
file does not know fails, and so does a held layer that the release's GDS lacks, unless the file names it and
the changed GDS lacks it as well. Such a layer is reported as empty in both files. On this block that holds
for ``Metal5.pin``, ``TopVia2.drawing``, ``TopMetal2.drawing`` and ``TopMetal2.pin``, since the flow's
technology LEF leaves out TopMetal2 and the block has no pin on Metal5. A layer can also be given as
layer/datatype, which passes when absent from both files only if the map names it. Add ``--report`` to list
every layer of either file with its difference.

``make eco_timing`` and ``make eco_plan_timing`` time the change as its sign-off does, and neither reads the
views' parasitics. The finished DEF is extracted again by OpenROAD (``scripts/change_extraction.tcl``) on the
kit's own technology LEF, with the finishing stage's capacitance scaling, and the cells are timed with the open
flow's cell views, which the sign-off reads. The wires are read ahead of the constraints, so that the port
budgets take their reference register from the extracted clock tree. On release 1.5 the views' extraction and
the kit's cell views, whose input pins carry capacitance ranges, read the change's paths up to 245 ps slower
than the sign-off. With these inputs every endpoint of the change lies within 12 ps of the sign-off (record
"The metal-only stage's timing against the sign-off's").

Nets held constant by the modes
-------------------------------

Both modes of this block hold ``scan_en`` and ``scan_mode`` by case analysis, and the layout tool's timer
then gives their nets no slew at all: on the routed layout of commit b447c06 it reported 0.00 ns at the
driver of a scan enable net where the sign-off timer read 1.50 ns against the limit of 1 ns. Its repair
therefore buffered the scan enable for fanout alone, with ``sg13g2_inv_1`` pairs that drove up to 860 um,
and its slew count at the ECO found nothing. The sign-off run of that layout failed its electrical check on
14 pins of the scan enable (the runs table, record final-1). The tied pins had the same cause earlier and
get a tie cell each.

The flow now treats such nets in four steps.

* Placement marks the scan enable's net so that no repair buffers it.
* After global placement the flow builds the scan enable's tree of the flops as it builds the reset trees:
  the flops' test-enable pins in clusters of at most eight by location, each buffer sized from its load,
  the top beside the port, and the tree's nets and buffers kept from later repair. The buffers must be kept
  as well as the nets, since repair sized a tree that no timing check reaches down to ``sg13g2_buf_1``.
* The clock gates' test enables stay on the port until the clock tree stage, which moves gates, and get a
  tree of their own there, after the stage's repairs. A single tree built at placement left a leaf with a
  gate 1,175 um away, 0.3 pF of wire and 1.1 ns of slew. A single tree built at the clock tree stage for
  every pin met the limit, but its 937 buffers, legalized among the repaired cells, took the routed slack
  from +0.95 to +0.39 ns and left the placement estimate 1.28 ns optimistic.
* The finishing stage lifts the case analysis on ``::flow(constant_ports)`` and fails on any slew over the
  limit. On the layout of commit b447c06 it found 13 pins over, which is the check seen to fail.
