Slack correlation
=================

The specification asks that slack at placement and after the clock tree, margins included, be no more
optimistic than routed, extracted slack by over 3% of the period (0.291 ns) on the 1,000 worst
endpoints. ``scripts/slack_correlation.tcl`` times three databases of one run, each in a session of
its own, in the functional mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Clocks
     - Wires
     - Margin (ns)
   * - placement
     - ``4_detail_place``
     - ideal
     - placement estimate
     - 0.40
   * - after the clock tree
     - ``5_cts``
     - propagated
     - placement estimate
     - 0.20
   * - routed
     - ``final``
     - propagated
     - the flow's slow SPEF (nominal extraction, capacitance 1.12 times)
     - 0

It takes each endpoint's worst setup slack, picks the 1,000 endpoints with the least routed slack, and
prints the estimated less the routed slack (the optimism) as percentiles, a histogram in 0.1 ns
steps and the ten worst cases. The figure is the largest optimism of either stage. It also prints the
worst optimism apart for the endpoints whose worst routed path is timed by a clock and for those timed
by a maximum delay, since the stage margin reaches only the first. With ``LAYER_RC`` set, the two
estimated stages are timed with that layer RC in place of the run's own.

Results
-------

Route-1 (commit 79d0dc6) was built with the kit's layer RC. Its placement and post-CTS databases were
also timed again with the fitted RC, which shows the RC alone. Fit-1 is the flow of the same commit
run again with the fit, and fit-2 the same with the working tree's uncommitted changes to the
placement and clock tree stages (port buffers and repair margins). See the layer RC fit record.

.. list-table:: Optimism on the 1,000 worst routed endpoints (ns)
   :header-rows: 1

   * - Stage
     - Figure
     - route-1
     - route-1 timed with the fit
     - fit-1
     - fit-2
   * - routed
     - slack of the 1,000
     - 0.537 to 2.563
     - 0.537 to 2.563
     - 0.996 to 2.789
     - 0.515 to 2.717
   * - placement
     - median
     - +0.048
     - -0.345
     - -0.389
     - -0.353
   * - placement
     - worst
     - 2.768
     - 2.650
     - 4.354
     - 2.295
   * - placement
     - worst, scan data inputs left out
     - 2.244
     - 1.914
     - 4.354
     - 1.050
   * - placement
     - endpoints over 0.291
     - 407
     - 167
     - 151
     - 163
   * - after the clock tree
     - median
     - +0.347
     - -0.061
     - -0.108
     - -0.044
   * - after the clock tree
     - worst
     - 1.458
     - 1.309
     - 0.582
     - 0.683
   * - after the clock tree
     - worst, scan data inputs left out
     - 1.442
     - 0.743
     - 0.491
     - 0.516
   * - after the clock tree
     - endpoints over 0.291
     - 548
     - 124
     - 38
     - 85

The fit-1 run ends with::

   slack_correlation: 4_detail_place worst optimism 4.354 ns, 151 endpoints over 0.291 ns
   slack_correlation: 5_cts worst optimism 0.582 ns, 38 endpoints over 0.291 ns
   slack_correlation: 5_cts worst optimism 0.491 ns on the 985 endpoints that are not scan data inputs
   FIGURE slack_optimism_worst 4.354 ns
   FAIL

The target is missed at both stages in every run. After the clock tree the fit cut the endpoints over
the limit from 548 to 38 and the worst optimism from 1.458 to 0.582 ns.

Cause
-----

Three kinds of endpoint make up the worst cases, and only the last is a matter of wire estimates.

The worst cases at placement in fit-1 are recovery checks at the reset pins of the block buffer and
classifier, with 7.07 ns of slack at placement and 2.72 ns routed. The reset path from
``u_core_reset.stage[1]`` to ``u_block_buf.t_valid$_DFF_PP0_/RESET_B`` passes 6 buffers at
placement and 17 after routing, most of them ``sg13g2_buf_1`` strung in a chain by repair.

The 15 scan data inputs that ``scan_in`` drives directly are timed by a maximum delay, not against a
clock, so the stage margin does not reach them, and hold repair after placement puts delay cells on
them. In fit-2, ``scan_in`` to ``u_packer.m_axis_tdata[3]$_DFF_P_/SCD`` had no cell at placement
(4.186 ns of slack), two ``sg13g2_dlygate4sd3_1`` after the tree (2.134 ns) and a third cell after
the ECO (1.891 ns).

On the functional data pins the optimism comes from long nets of high capacitance, such as those on
the paths from the scan sequencer's configuration registers into the block buffer's ``t_data``
registers, which spread over the width of the core. On the path to
``u_block_buf.t_data[79]$_DFF_P_/D`` in fit-2, ``rebuffer9118/Y`` reads 0.216 pF after the tree and
0.282 pF routed, and ``rebuffer9455/Y`` 0.183 pF and 0.301 pF. The slow corner's 12% scaling of the
extracted capacitance, which the estimate does not carry, is part of the gap. The rest is routed
length and coupling that the estimate's Steiner trees do not see. With the kit's values the Metal5
capacitance was also about 45% low (see the layer RC fit record). The fit alone, on the same
databases, cut the endpoints over the limit after the tree from 548 to 124.

Margins
-------

On endpoints timed against a clock, a larger margin lowers the optimism by the same amount. On the
endpoints other than scan data inputs, the post-CTS margin that would have met the target in fit-1 is
0.20 + 0.491 - 0.291 = 0.400 ns (0.425 ns in fit-2). At placement no margin is sensible while the
reset trees and the scan inputs change after the stage. In fit-2, whose port buffers and repair
margins change those trees, the placement figure on the other endpoints was 1.050 ns, which would ask
for 0.40 + 1.050 - 0.291 = 1.159 ns. The stage margins in the technology set-up were not changed here.

Estimates at the slow corner
----------------------------

The flow of commit e2b7300 was built again in a folder of its own (``corr0``). Its slack and wire figures
equal those of ``make measures`` on the block's own database of that commit to the picosecond. Its endpoints fall into three groups by cause.

* Clock-timed data pins after the tree (50 over the limit, worst 0.508 ns). All but two are the packer's
  queue slots, ``u_packer.g_queue[*].slot_word[*]``. On ``slot_word[23]`` of slot 1 the data arrival grew
  from 7.368 ns after the tree to 8.103 ns routed, with the loads of weak cells growing by 31 to 48%
  (``_30930_/X``, an ``sg13g2_or3_1``, from 0.048 to 0.071 pF, ``rebuffer9547/Y``, an ``sg13g2_inv_1``,
  from 0.051 to 0.067 pF). The routed slack reads the slow view, whose capacitance is the nominal
  extraction times 1.12, while the estimate's layer RC was fitted to the nominal extraction and carried
  no scaling. The estimate was thus about 12% light in every wire.
* Clock-timed data pins at placement (7 over, worst 0.353 ns), the same queue slots for the same reason.
* Endpoints timed by a maximum delay (18 over at placement, worst 1.988 ns, and 3 after the tree). These
  are the scan data inputs of the chain heads, which a ``scan_in`` port drives, and some ``scan_out``
  ports, all under the ``-ignore_clock_latency`` bounds between ``clk`` and ``hclk``. From placement to
  the routed block, ``scan_in[6]`` to ``u_packer.m_axis_tdata[46]$_DFF_P_/SCD`` gained 0.894 ns of input
  budget, because the budget counts from the mean arrival of ``hclk`` at its registers (0.916 ns routed, against
  0.022 ns at placement with ideal clocks), and 1.139 ns of hold cells (``sg13g2_dlygate4sd2_1``,
  ``sg13g2_dlygate4sd3_1`` and an ``sg13g2_buf_1``). The stage margin does not apply to these paths.

The fix was to give the estimates the slow corner's scaling. The technology set-up now writes every
estimation capacitance 1.12 times the fit (see the stage margins section of the flow guide). Timing the
``corr0`` databases again with the scaled layer RC took the clock-timed optimism to 0.083 ns at placement
and 0.239 ns after the tree. The flow was then run with the change (``corr``), from a copy of commit
e2b7300 that differs in the technology set-up and the two measuring scripts alone, with
``make finish RUN_DIR=build/corr TECH_DIR=build/corr_work/tech1b THREADS=4``. Synthesis gave the same
netlist as in ``corr0``, and the margins were unchanged.

.. list-table:: Optimism on the 1,000 worst routed endpoints (ns)
   :header-rows: 1

   * - Stage
     - Figure
     - corr0, as built
     - corr0 timed with the scaled RC
     - corr, built with the scaled RC
   * - routed
     - slack of the 1,000
     - 1.123 to 2.896
     - 1.123 to 2.896
     - 0.903 to 2.794
   * - placement
     - median
     - -0.417
     - -0.520
     - -0.370
   * - placement
     - worst, timed by a clock
     - 0.353 (7 over)
     - 0.083 (0 over)
     - 0.183 (0 over)
   * - placement
     - worst, timed by a maximum delay
     - 1.988 (18 over)
     - 1.977 (17 over)
     - 2.150 (15 over)
   * - after the clock tree
     - median
     - -0.177
     - -0.222
     - -0.233
   * - after the clock tree
     - worst, timed by a clock
     - 0.508 (50 over)
     - 0.239 (0 over)
     - 0.172 (0 over)
   * - after the clock tree
     - worst, timed by a maximum delay
     - 0.394 (3 over)
     - 0.268 (0 over)
     - 0.382 (4 over)
   * - figure
     - largest optimism
     - 1.988
     - 1.977
     - 2.150

The ``corr`` run ends with::

   slack_correlation: 4_detail_place worst optimism 0.183 ns, 0 over 0.291 ns, on the 982 endpoints timed by a clock
   slack_correlation: 4_detail_place worst optimism 2.150 ns, 15 over 0.291 ns, on the 18 endpoints timed by a maximum delay
   slack_correlation: 5_cts worst optimism 0.172 ns, 0 over 0.291 ns, on the 982 endpoints timed by a clock
   slack_correlation: 5_cts worst optimism 0.382 ns, 4 over 0.291 ns, on the 18 endpoints timed by a maximum delay
   FIGURE slack_optimism_worst 2.150 ns
   FAIL

.. list-table:: Flow figures of the two runs
   :header-rows: 1

   * - Figure
     - corr0
     - corr
   * - ``clk`` WNS at placement, margin 0.40 ns (goal -0.485)
     - +0.385
     - +0.146
   * - ``clk`` WNS after the tree and repair, margin 0.20 ns
     - +0.993
     - +0.671
   * - ``clk`` WNS routed, slow view
     - +1.123
     - +0.903
   * - hold after the ECO
     - +0.066
     - +0.061
   * - utilization after the ECO
     - 52.4%
     - 53.0%

With the scaled estimate every clock-timed endpoint meets the target at both stages, and the margins
measured from this run are 0.29 ns at placement and 0.08 ns after the tree, within the 0.40 and 0.20 ns
in force. The routed worst slack came out 0.22 ns lower than in ``corr0``, though still with 0.9 ns to
spare, which is taken as the spread between runs.

The figure stays over the limit on the chain heads. After the tree the four misses are chain heads to
which the ECO added hold cells on the extracted wires. On ``u_bank6.rd_data[21]$_DFF_P_/SCD`` the clock
tree stage had left one ``sg13g2_dlygate4sd1_1``, and its functional hold slack at the fast corner was
0.51 ns there, yet the ECO made it an ``sg13g2_dlygate4sd3_1`` and added two ``sg13g2_buf_1``. The ECO
repairs hold in every mode, and the binding check is in shift mode. There ``scan_in`` is timed against both
clocks as synchronous, and its ``hclk`` budget starts at the mean arrival of ``hclk`` (0.308 ns at the
fast corner), while the chain head is clocked by ``clk`` (about 0.8 ns). On the routed block, with the
fast view, the hold slack of this endpoint was 0.251 ns in shift mode against ``hclk`` and 0.569 ns in the
functional mode, and the three cells gave 0.48 ns of it. ``u_packer.m_axis_tdata[32]$_DFF_P_/SCD`` read
0.228 and 0.545 ns alike. So the hold cells on the chain heads of the ``clk`` chains, and with them most
of the optimism at placement, come from timing their scan inputs against ``hclk``, the clock of the one
other chain. Timing each scan port against the clock of its own chain would remove both causes. That is a
change to the constraints and was not made here.

At placement no setting in the flow sees hold cells that repair adds later. A planned clock latency at
placement would cover the input budget's 0.8 to 0.9 ns only, leaving the worst case near 1.2 ns, and was
not tried.

To size the effect of the constraints, a copy of the ``corr`` sources with ``scan_in[0:14]`` and
``scan_out[0:14]`` timed against ``clk`` alone and ``scan_in[15]`` and ``scan_out[15]`` against ``hclk``
alone, in both modes, was built the same way (``corr_scan``). This copy is not part of the project.

.. list-table:: Scan ports timed against their own chain's clock (``corr_scan``)
   :header-rows: 1

   * - Figure
     - corr
     - corr_scan
   * - slack of the 1,000 worst routed endpoints (ns)
     - 0.903 to 2.794
     - 1.260 to 3.012
   * - placement, worst optimism (ns)
     - 2.150 (15 over)
     - 1.736 (8 over)
   * - after the clock tree, worst optimism (ns)
     - 0.382 (4 over)
     - 0.162 (0 over)
   * - hold after the ECO (ns)
     - +0.061
     - +0.004

No scan port was then among the 1,000 worst endpoints, and the stage after the tree met the target. At
placement a new group came in: six recovery checks at ``u_eob_corr.eob_run[9:14]$_DFFE_PP0P_/RESET_B``,
which the core reset tree from ``u_core_reset.stage[1]`` drives. That path passed 15 buffers in 3.59 ns
at placement and 18 in 5.65 ns routed, most of them ``sg13g2_buf_1`` that repair strung after placement.
In ``corr`` the same endpoints had 4.47 ns of slack at placement and 5.04 ns routed, so the long chain is
an outcome of repair that varies from run to run. The reset tree is the next cause to take on at
placement. The hold figure of ``corr_scan`` was met by 4 ps only and
was not looked into.

A placement-stage latency on the SRAM clock pins was not added. The tree clocks them 0.03 to 0.14 ns
ahead of their read registers, and no SRAM path is among the over-optimistic endpoints.

Planned arrivals, reset trees and both modes
--------------------------------------------

Measures-4 left four endpoints over the limit at placement. Each class was taken at its cause (see the
margins by path class in the flow guide), and the script now times the shift mode as well, each stage and
mode in a session of its own. Lead1 is the flow with the clock gates' planned lead, the reset trees and the
``hclk`` tree delayed to ``clk``, at the placement margin of 0.40 ns. Lead2 is the same with the margin raised
to the need that lead1 measured.

.. list-table:: Optimism on the 1,000 worst routed endpoints (ns)
   :header-rows: 1

   * - Figure
     - measures-4
     - lead1, before the hclk delay
     - lead1
     - lead2
   * - routed clk slack of the 1,000, functional mode
     - 0.750 to 2.930
     - 1.006 to 2.917
     - 1.096 to 2.964
     - 0.907 to 3.021
   * - placement, functional mode
     - 0.962 (4 over)
     - 2.063 (33 over)
     - 0.967 (32 over)
     - -0.142 (none over)
   * - after the tree, functional mode
     - 0.083
     - 0.215
     - 0.228
     - 0.240
   * - placement, shift mode
     - not measured
     - 2.063 (14 over)
     - 0.535 (11 over)
     - -0.142 (none over)
   * - after the tree, shift mode
     - not measured
     - 0.215
     - 0.228
     - 0.232

The first lead1 build, before ``hclk`` was delayed, showed the worst case at ``u_regs.state[0]``: in the shift
mode the ECO had put four ``sg13g2_dlygate4sd3_1`` (2.7 ns) on the crossing from the ``hclk`` write FIFO,
because ``hclk`` reached its registers at 0.77 ns and ``clk`` at 2.01 ns. With ten ``sg13g2_buf_2`` at the
``hclk`` root the ECO's hold cells fell from 717 to 305 and that endpoint left the list. The rest of lead1's
misses are data paths through high-fanout nets that repair rebuilds after placement, such as
``u_scan_seq.cfg_al[1]`` to ``u_block_buf.t_data[65]`` (1.23 ns longer routed, 0.25 ns of skew against
it). The gate enable of ``u_block_buf.u_block_gate`` fell from 0.384 ns to under the limit, and
``scan_out[12]``, whose path grew through repair's rebuffering of the chain end's fan-out, is no longer among
the worst. Lead2 ends::

   slack_correlation: func mode, 4_detail_place worst optimism -0.142 ns, 0 endpoints over 0.291 ns
   slack_correlation: func mode, 5_cts worst optimism 0.240 ns, 0 endpoints over 0.291 ns
   slack_correlation: shift mode, 4_detail_place worst optimism -0.142 ns, 0 endpoints over 0.291 ns
   slack_correlation: shift mode, 5_cts worst optimism 0.232 ns, 0 endpoints over 0.291 ns
   FIGURE slack_optimism_worst 0.240 ns
   PASS

In the shift mode the 1,000 worst routed endpoints are the same functional data pins, timed against the 40 ns
shift clock, and one scan output timed by its budget. The margin of 1.10 ns at placement costs the placed
design about 0.4 ns of clk slack against the goal of -0.485 ns (detailed placement -0.230 ns in lead2) and
left the routed slack at +0.907 ns.

Closing layout
--------------

Lead8 (the flow of 3edfd77, margins 1.45 and 0.30 ns) and final-2 (commit b975a92, which adds the planned
scan enable trees) were measured with the same script. The final-2 figures come from ``make measures`` on a
working build whose DEF is the same as the clean build of the sign-off run.

.. list-table:: Optimism on the 1,000 worst routed endpoints (ns)
   :header-rows: 1

   * - Figure
     - lead8
     - final-2
   * - routed clk slack of the 1,000, functional mode
     - from 0.950
     - 0.773 to 3.043
   * - placement, functional mode
     - -0.183 (none over)
     - -0.294 (none over)
   * - after the tree, functional mode
     - 0.181
     - 0.035
   * - placement, shift mode
     - -0.183 (none over)
     - -0.730 (none over)
   * - after the tree, shift mode
     - 0.181
     - 0.044 (``scan_out[2]``)

Final-2 ends::

   slack_correlation: func mode, 4_detail_place worst optimism -0.294 ns, 0 endpoints over 0.291 ns
   slack_correlation: func mode, 5_cts worst optimism 0.035 ns, 0 endpoints over 0.291 ns
   slack_correlation: shift mode, 4_detail_place worst optimism -0.730 ns, 0 endpoints over 0.291 ns
   slack_correlation: shift mode, 5_cts worst optimism 0.044 ns, 0 endpoints over 0.291 ns
   FIGURE slack_optimism_worst 0.044 ns
   PASS

At placement every one of the 1,000 endpoints is now pessimistic, by 0.29 ns at least in the functional mode:
the margin of 1.45 ns was set on lead5, and the estimate after detailed placement reads -0.816 ns on
``clk`` against the flow's goal of -0.485 ns, which the flow reports as missed. A lower margin was not tried
on the closing flow.

Releases 1.3 and 1.4
--------------------

On release 1.3's layout (run release-1.3) the estimate at placement was 1.055 ns optimistic on 9 endpoints in
``u_block_buf``, and 0.188 ns after the tree. ``make slack_trace`` followed those paths stage by stage: the
clock tree stage's setup repair, with every move free, rebuilt the buffer trees of the sequencer's
configuration registers into chains of the smallest buffers for area, on paths that met, after placement had
timed them. Release 1.4 limits that repair to sizing, and run release-1.4 reads 0.019 ns at placement and
-0.002 ns after the tree in the functional mode, and -0.198 and -0.054 ns in the shift mode. The release 1.4
record gives the trace, the trials and their power and area.

Not checked
-----------

Only setup at the slow corner is compared, in the functional and the shift mode. Hold and the fast corner
are not. Each figure rests on one run of the flow, and the SRAMs are timed with the kit's Liberty.
