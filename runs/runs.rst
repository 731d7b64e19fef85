Runs
====

Each row is one run of the flow on the full design, at the slow corner with the placement margin that
its record gives (0.40 ns up to lead1), 5% derates and scan flops in. WNS and TNS are for ``clk``; ``hclk`` is given in the record.
Overflow is the global-route estimate's count of congested places at placement. Area is the
standard-cell area after the scan swap. A dash marks a stage not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - trial-1
     - before fd143a8, not committed
     - detailed placement
     - 47,140
     - +0.185
     - 0
     - not run
     - 251 places
     - 
     - 808,000
   * - place-2
     - 5698227
     - detailed placement
     - 33,125
     - -0.536
     - -4.007
     - not run
     - 2,142 places
     - 
     - 705,952
   * - place-3
     - 79d0dc6
     - detailed placement
     - 32,917
     - +0.839
     - 0
     - not run
     - not run
     - 
     - 703,060
   * - route-1
     - 79d0dc6
     - final: GDS, SPEF, views
     - 32,917
     - +0.537
     - 0
     - +0.080
     - none
     - 0
     - 728,385
   * - route-3
     - deb0845
     - sign-off: SIGNOFF OPEN
     - 33,130
     - +1.144 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - none
     - 0 (KLayout, 862 rules)
     - 781,360
   * - lead1
     - 423b174's flow at the margin of 0.40 ns
     - final: GDS, SPEF, views
     - 33,140
     - +1.096
     - 0
     - +0.081
     - none
     - 0
     - 775,834
   * - lead2
     - 423b174
     - final: GDS, SPEF, views
     - 33,140
     - +0.907
     - 0
     - +0.086
     - none
     - 0
     - 777,993
   * - lead8, final-1
     - b447c06 (flow of 3edfd77)
     - sign-off: SIGNOFF FAIL (electrical)
     - 33,003
     - +0.950 (flow), +1.336 (sign-off)
     - 0
     - +0.099 (flow), +0.116 (sign-off, fast)
     - 991 places at placement, none at global route
     - 0 (KLayout)
     - 803,262
   * - final-2
     - b975a92
     - sign-off: SIGNOFF PASS
     - 33,003
     - +0.773 (flow), +1.207 (sign-off)
     - 0
     - +0.087 (flow), +0.105 (sign-off, fast)
     - 890 places at placement, none at global route
     - 0
     - 806,044
   * - release-1
     - f014aca (layout of b975a92)
     - release: SIGNOFF PASS, own wire-delay check FAIL
     - 33,003
     - +1.207 (sign-off)
     - 0
     - +0.105 (sign-off, fast)
     - 890 places at placement, none at global route
     - 0 (KLayout)
     - 806,044

   * - margins-E
     - 1e83b3e (trial of its settings)
     - final: GDS, SPEF, views
     - 30,964
     - +1.324 (flow)
     - 0
     - +0.064 (flow)
     - not recorded
     - 0
     - 725,727
   * - full-1
     - 1e83b3e (layout of margins-E)
     - sign-off: all checks but the record pass
     - 30,964
     - +1.342 (sign-off)
     - 0
     - +0.079 (sign-off, fast)
     - not recorded
     - 0 (KLayout)
     - 725,727
   * - release-1.1
     - 5229970
     - release: SIGNOFF PASS, own wire-delay check FAIL
     - 30,964
     - +1.264 (sign-off)
     - 0
     - +0.076 (sign-off, fast)
     - not recorded
     - 0 (KLayout)
     - 729,946

Records
-------

trial-1
~~~~~~~

The first synthesis of every unit, with the first version of the core datapath, counted 47,140
cells and 6,838 flops against the planned 31,000. The core datapath alone made about 35,000 cells,
because it point-transformed all 64 positions in the block stage and kept per-position counts. It
was restructured to transform each half as it leaves the transport register. Placement met the goal
(``clk`` +0.185 ns, ``hclk`` +2.837 ns), and the floorplan check failed on 11 chains over 600 flops,
since the clk domain had 6,621 flops for eleven chains. ``SCAN_CHAINS`` went from 12 to 16.

place-2
~~~~~~~

The restructured core brought synthesis to 33,125 cells (10 of them SRAMs) and 6,365 flops. The
floorplan gives a starting utilization of 45.7%, 49.9% after placement buffering. Placement misses the
goal by 51 ps::

   Startpoint: u_classify.window$_DFFE_PP0P_
   Endpoint: u_block_buf.h_comp[0]$_DFF_P_
   ...  45 cells ...
                                    -0.536   slack (VIOLATED)

All 16 failing endpoints run from the classifier's window register through its end-of-block decision
into the load select of the block buffer's holding register. The fix is in the RTL: the holding
register's load must not wait for the same cycle's take decision. ``hclk`` has +3.244 ns. The
equivalence check proved the synthesized and placed netlists equal to the RTL, the floorplan check
passed (12 chains of at most 559 flops, pins on their sides, macros in their orientations) and the
early sign-off gave SIGNOFF PARTIAL.

place-3
~~~~~~~

The holding register's data select in ``pje_block_buf`` now comes from registers, the point transform
moved ahead of the transport register, and the classifier's window and run base got register copies.
Placed ``clk`` WNS went from -0.536 ns to +0.839 ns with no failing endpoint, and the cell count fell
to 32,917 (6,460 flops). The worst paths left::

   window_copy[3]        -> u_classify.leftover    0.839
   u_bank5 SRAM          -> u_bank5.rd_data[32]    0.898
   eob_corr.append_active -> classify.tok_bits[0]  0.971

Two placements that differed only in comments gave 0.719 and 0.839 ns, so placement alone moves the
worst slack by about 0.1 ns.

route-1
~~~~~~~

The first run to GDS. The ``clk`` tree reached insertion 1.554 to 1.641 ns with a spread of 0.088
ns, the ``hclk`` tree 0.618 to 0.638 ns. Utilization rose from 45.9% at the floorplan to 49.5% after
placement, 51.2% after the tree and 51.3% after the ECO. Global routing had no overflow, 28 antenna
diodes were placed, and detailed routing ended with no rule or antenna violation. With the kit's
nominal extraction the routed ``clk`` slack was +0.997 ns; with capacitance scaled to the slow corner
in the ECO stage it was +0.537 ns, and hold went from -0.116 ns to +0.080 ns in two ECO rounds.
These are the flow's own figures; the sign-off run on this database gives the judged ones.

signoff-1
~~~~~~~~~

The first whole run of the sign-off command, on the database of route-1 (commit 79d0dc6), took 32
minutes, most of it in DRC. 24 checks passed, among them slack in both modes at every corner (setup
+0.940 ns, hold +0.095 ns), clocks, DRC, LVS, antennas, gate simulation, coverage (99.92% of lines,
98.56% of branches) and static IR drop (0.053% on VDD, 0.049% on VSS, with the supplies ideal at the
TopMetal1 pins). Six failed::

   FAIL  structure    fail unread_input: 9 unread inputs not listed: ahb_htrans[0], ahb_hwdata[24] ...
   FAIL  crossings    fail unlisted/func: 929 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 59 pins over; worst ... /RESET_B 1.264 ns (at most 1)
                      fail port_buffers: 137 ports meet logic with no buffer or pad between
   ERROR mutants      with no mutant on, run test=workload,seed=1 ... does not pass on the RTL as Yosys reads it
   FAIL  rtl          fail registers: 1954 of 6489 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for pje

The fixes that followed:

* The nine AHB input bits that no register reads are listed with their reason, and the resets, the
  synchronizers and the held data of both crossings are listed as the crossing check drafted them.
* Placement now buffers every switching port and repairs slew and capacitance with a 30% and 20%
  margin, and the clock stage repairs them again after the tree, since the reset trees routed 26%
  slower than their estimate.
* The packer's stuffing loop wrote each byte at an index that the loop moved, which the RTL reader
  behind mutants turned into logic that kept only byte 0 of each group. Each byte's place is now a
  running sum (commit 03027c3).
* The classifier's four run-base copies were an unpacked array, named by flat bit in the RTL reader
  and by element in synthesis, so 28 registers found no partner and the 1,954 registers they feed
  failed the comparison. They are now one vector (commit 8c11f6f).
* The record is written by the next whole run with ``--record``.

A mutants run on its own after the packer fix (commit 39cc639) caught 24 of 30 mutants over all
modules, against 26 needed, and 17 of 20 in control logic, against 14. Two survivors are lost resets
on flops that one clock edge refills during a reset of the minimum length, one is a read enable during
bank writes that no output uses, and four are terms of the classifier that gave identical outputs and
cycle counts in five runs with the mutant on.

ci-1
~~~~

``.ci/run`` on a clean clone of commit 39cc639, with an empty ``HOME``, passed in about eight minutes:
model tests, the cases against their generator, the independent decode, eight unit benches,
``signoff --only lock,design,bench``, the flow through detailed placement, equivalence of the
synthesized and placed netlists, the early sign-off and the floorplan check.

signoff-2
~~~~~~~~~

The whole sign-off on the layout of commit 39cc639 with the first round of fixes passed 26 checks.
Structure, crossings and port buffers now passed. Three failed. Mutants were 25 of 30 after a better
bench (see below). The RTL comparison still failed on about 1,980 registers of ``pje_block_buf``,
``pje_classify`` and ``pje_eob_corr``, now with every register paired. Electrical failed on slew::

   fail slew/func/slow_1p08V_125C: 130 pins over; worst rebuffer1286/A 1.621 ns (at most 1)

The net behind ``rebuffer1286`` traced back through eleven buffers and inverters to a single
``sg13g2_tiehi``: the kit has no flop without a reset, so flops that need none have ``RESET_B`` tied
high, and the layout tool's timing repair had rebuffered that tie net across the band. Its own timer
gave the driver's slew as 0.00 ns, where OpenROAD gave 1.64 ns on the same DEF, SPEF and SDC, so its
slew repair could not see the fault. A first fix, a bound of 600 um on every repaired net, cost 1.6
ns of placed slack through weak buffers and was dropped. The fix kept gives every tied pin a tie
cell of its own before placement, keeps repair off the tie nets, and has the ECO stage repair design
rules once on extracted wires. OpenROAD then counted no slew violation on the same kind of run.

The registers that the RTL comparison leaves unproved are mostly loaded through clock gates. The
equivalence tool proves the synthesized netlist equal to the RTL, so the three units are listed under
``retimed`` with that reason, and their fan-out rests on the comparison's random runs. The cause is
not found.

The cause was later found (see the record of the RTL comparison). The classifier's four window-flag copies
were an unpacked array, which the comparison's RTL reader names by flat bit with element 0 at the top and
synthesis names by element, so the identical copies were paired in reverse. As one vector (2c3f106) they
pair correctly, the retimed entry is gone (ff7c06b), and run rtlcmp-4 proves all 6,459 registers on a
layout of ff7c06b.

mutants-2
~~~~~~~~~

The survivor that inverts the classifier's leftover flag corrupts the stream only when a stall of odd
length follows the first window's last symbol with correction bits behind it. A new block style in
the round-trip runs makes that case in every AC refinement pass, and the stalled round trip grants
the sink 5% of cycles there. The mutant is caught: 25 of 30 over all modules, 17 of 20 in control
logic. Of the rest, the chunk mask is proved by a SAT check to change no output, two only move a pass's
length by one cycle, the write-through read during loads is never captured, and the lost reset on a
synchronizer stage is refilled within one edge of a reset of the minimum length. The mutants bar stays
open in ``signoff/pending``.

measures-4
~~~~~~~~~~

The project's own measures on the layout of commit deb0845 (``make measures``)::

   X CHECK PASS
   FIGURE scan_chains_passed 16/16
   FIGURE wire_delay_within_10pct 24.3%                      FAIL
   slack_correlation: 4_detail_place worst optimism 0.962 ns, 4 endpoints over 0.291 ns
   slack_correlation: 5_cts worst optimism 0.083 ns, 0 endpoints over 0.291 ns

Taking the slow corner's capacitance into the estimates and timing each scan port on its own chain's
clock brought the post-CTS slack within the target. At placement four endpoints remain over it:
``scan_out[12]`` by 0.962 ns, a clock gate's enable by 0.384 ns and two DC predictor bits by 0.316 and
0.308 ns, all of them moved by the clock tree, which placement takes as ideal. The wire-delay target
is out of reach of a per-layer RC on this block (see the record of that measure).

signoff-3
~~~~~~~~~

The whole sign-off on the layout of commit deb0845, with the configuration of commit 605cee6 and
``--record``, ended SIGNOFF OPEN: 28 checks passed and only the mutants bar, which is in
``signoff/pending``, stayed open. Setup slack was +1.144 ns (bank 6 read at the slow corner), hold
+0.092 ns (an SRAM address at the fast corner), the worst slew 0.770 ns against 1 ns, IR drop 0.050%
and 0.052%, power 14.55 mW on the workload at the typical corner, DRC and LVS clean, coverage 99.92%
of lines. The figures went to ``runs/signoff.csv``; an excerpt of the report is in
``runs/signoff-3.txt``.

ci-2
~~~~

``.ci/run`` on a clean clone of commit 605cee6, with an empty environment apart from ``PATH``,
passed in 5 minutes 6 seconds, now with coverage and mutants in the sign-off part (mutants OPEN, as
listed).

make-signoff-1
~~~~~~~~~~~~~~

``make signoff THREADS=4`` on a clean clone of commit 46087a5 rebuilt the technology set-up, every
stage to GDS and the views, and ran the sign-off command and the project's own checks in 39 minutes.
The sign-off ended SIGNOFF OPEN with 29 checks passed, the record check among them: every figure
equalled ``runs/signoff.csv`` from signoff-3, so the build repeats exactly. The own checks gave::

   X CHECK PASS
   FIGURE scan_chains_passed 16/16
   FIGURE wire_delay_within_10pct 24.3%        FAIL
   FIGURE slack_optimism_worst 0.962 ns        FAIL
   make: signoff status 1

The two misses are the listed correlation targets.

ci-3
~~~~

``.ci/run`` on a clean clone of commit ade0f75, with an empty ``HOME``, passed in 5 minutes 7 seconds.

refit-1
~~~~~~~

``make refit_rc`` on a copy of the layout of commit deb0845 fitted the layer RC again in 30 s from 3,811
nets. Metal3 to Metal5 capacitance moved by up to 4.5%, resistance by 0.2% at most and the placement
values by 4.3 to 6.6% (Metal2 19% on 7 nets), so the defaults from route-1 were kept. The flow defaults
record gives the figures and the before-and-after check of the set-up.

mutants-3
~~~~~~~~~

The mutant check alone on commit c857a71 caught 29 of 30 mutants over all modules (96.7%) and 18 of 20 in
control logic (90%). The two one-cycle survivors fail an exact counting-pass check against the model, the
bank read enable fails a checker bound to the SRAM macros, and the synchronizer's lost reset fails a core
reset in test mode with the clocks stopped. The chunk mask stays, proved equivalent by
``tests/proofs/chunk_mask.ys``. The pending row was removed (see the mutants record).

views-1
~~~~~~~

``make check_views THREADS=4`` on a clean clone of fd22049 built the views and passed. 268 pins agree,
Metal1 to Metal5 are fully covered and 69 timing quantities agree within 5% or 50 ps, the closest 0.0445 ns
inside. The check first found the abstract open on 4.1% to 61.7% of Metal1 to Metal5, which the finishing
stage now blocks over the whole outline. See the hand-off views record.

channel-use-1
~~~~~~~~~~~~~

``scripts/channel_use.tcl`` on the routed layout of lead1 gave the worst use 23.8% on Metal4 in the south-west
channel. The bank gaps carry at most 9 nets and 6.4% of a layer, because the router takes the outer banks'
read bits from their pin edge straight into the band. See the channel use record.

lead1 and lead2
~~~~~~~~~~~~~~~

Lead1 is the flow with the outline fixed at RTL freeze, the clock gates' planned lead at placement, the reset
trees built after global placement and ``hclk`` delayed to the insertion of ``clk``, at the old placement margin
of 0.40 ns. Placement met its goal (+0.188 ns), and the core reset tree came out at 4 levels and 253 buffers.
The ``clk`` tree reached 1.899 to 2.040 ns, over the flow's goal of 2.0 ns by 0.04 ns, and ten
``sg13g2_buf_2`` brought ``hclk`` to 1.966 ns. The ECO added 305 hold cells, against 717 before the ``hclk``
delay. The slack correlation was 0.967 ns at placement and 0.228 ns after the tree.

Lead2 is the same flow with the placement margin at the 1.10 ns that lead1 measured as its need. Detailed
placement read -0.230 ns against the goal of -0.485 ns, and the routed ``clk`` slack was +0.907 ns. Its slack
correlation passed in both modes, -0.142 ns at placement and 0.240 ns after the tree (see the slack
correlation record). Both runs took about five minutes from synthesis to views.

lead5 to lead8
~~~~~~~~~~~~~~

These runs set the stage margins on the flow with the plans of lead1 (clock gate lead, reset trees, the
``hclk`` delay), every mode loaded before the trees and the hold margin of the tree stage; the flow guide's
tables give each run's measured needs. Their build folders were not kept.

* lead5, placement margin 1.10 ns and tree margin 0.20 ns: optimism 0.636 ns at placement
  (``u_block_buf.block_data[678]``) and 0.301 ns after the tree, about 400 hold cells in the ECO. Need at
  placement 1.45 ns.
* lead6, lead5 with the post-placement repairs run with ``-skip_size_down``: 2.55 ns of optimism at placement.
  Taken back out.
* lead7, margins 1.45 and 0.25 ns and hold repaired to 0.15 ns at the tree stage: 2,386 hold cells at the tree
  stage and 190 in the ECO, optimism 0.210 ns at placement and 0.303 ns after the tree. Need after the tree
  0.26 ns, so the margin went to 0.30 ns (3edfd77).
* lead8, the flow of 3edfd77: routed ``clk`` slack +0.950 ns, slack correlation -0.183 ns at placement and
  0.181 ns after the tree in both modes, wire delay 21.1% within 10% on the worst layer.

final-1
~~~~~~~

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit b447c06 built the layout of
lead8 again (the same DEF) and ran the whole sign-off, which ended SIGNOFF FAIL with 28 checks passed.
Electrical failed::

   fail slew/func/slow_1p08V_125C: 13 pins over; worst u_block_buf.block_data[4]$_DFF_P_/SCE 1.505 ns (at most 1), ...
   fail slew/shift/slow_1p08V_125C: 13 pins over; worst u_block_buf.block_data[4]$_DFF_P_/SCE 1.505 ns (at most 1), ...

Setup slack was +1.336 ns, hold +0.116 ns, power 14.095 mW, and DRC alone took 42 minutes. The project's
own checks gave X CHECK PASS, 16 of 16 chains, wire delay 21.1% (FAIL, listed), slack optimism 0.181 ns,
channel use 47.6% (north channel, Metal4), the floorplan check and the views check (0.0462 ns inside).

The 13 pins are on the scan enable. The layout tool read that net with no slew at all, because both modes
hold ``scan_en`` by case analysis, so its repair had buffered it for fanout alone, with ``sg13g2_inv_1``
pairs of which one drove 860 um. Lifting the case analysis in a session on the same layout showed the same
13 pins. The record written by this run was not kept, since the layout changed.

scan-enable trials
~~~~~~~~~~~~~~~~~~

Runs of the flow in the working tree after final-1, each judged by the finishing stage's new check (slew
with the case analysis lifted) and not committed:

* One tree at placement over every load: the placement's own repair had already strung inverter pairs,
  which the tree did not take out (15 pins over). With the net kept from that repair, 937 buffers over
  6,544 pins, but the tree stage's repair sized the untimed upper levels down to ``sg13g2_buf_1`` (171
  pins over, up to 3.99 ns). With the buffers kept too, 36 pins over, up to 1.18 ns, on leaves holding a clock
  gate that the tree builder had moved, one by 1,175 um.
* One tree at the tree stage over every load: no pin over, and ``signoff run --only electrical,slack``
  passed, but the 937 buffers legalized among repaired cells took routed ``clk`` slack to +0.387 ns and
  left the placement estimate 1.276 ns optimistic on 17 endpoints.
* The flops' tree at placement (925 buffers in 5 levels over 6,460 pins) and the clock gates' tree at the tree
  stage (14 buffers in 3 levels over 84 pins), committed as b975a92: no pin over, routed ``clk`` slack
  +0.773 ns, and ``signoff run --only electrical,slack,constrained,placement,structure`` passed. The slack
  correlation was -0.294 ns at placement and 0.044 ns after the tree, wire delay 17.2%.

final-2
~~~~~~~

On a clean clone of commit b975a92, ``make finish views THREADS=4`` rebuilt the technology set-up, every stage
to GDS and the views in 3 minutes (the same DEF as the working build of the scan-enable trials). ``make signoff
THREADS=4 SIGNOFF_FLAGS=--record`` then ran the whole sign-off, ``make measures`` and ``make check_views`` in
49 minutes, 47 of them in the sign-off command's DRC. The sign-off ended::

   PASS  electrical   19 of 19 items passed, 98 s
   PASS  slack        39 of 39 items passed, 101 s
   PASS  drc          3 of 3 items passed, 2792 s
   figures: ... cell_area_um2=8.0604e+05 wire_length_um=3.7865e+06 power_mw=14.384 period_ns=9.708 setup_slack_ns=1.2072 hold_slack_ns=0.10471 ...
   SIGNOFF PASS pje: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup was +1.207 ns (functional mode, slow corner, into the block buffer's skid gate enable) and worst
hold +0.105 ns (fast corner, ``scan_in[15]`` into the AHB reset synchronizer's scan input). The static drop was
0.080% on ``VDD`` and 0.065% on ``VSS``, LVS compared 108,211 instances, and 862 KLayout rules found nothing.
Mutants stayed at 29 of 30 and 18 of 20, with survivors 22, 90 and 108. The run wrote ``runs/signoff.csv``.

The project's own checks gave X CHECK PASS, 16 of 16 chains, slack optimism 0.044 ns, channel use 44.0%
(south-west, Metal4), the floorplan check and the views check (0.0470 ns inside the limit), and one miss:
wire delay 17.2% within 10% on the worst layer, against 90%, which is the listed pending row. The make
target therefore ended with status 1, and the block is not signed off. The excerpt is ``runs/final-2.txt``.

Before and after the scan-enable fix:

.. list-table::
   :header-rows: 1

   * - Figure
     - final-1 (b447c06)
     - final-2 (b975a92)
   * - sign-off verdict
     - SIGNOFF FAIL, electrical
     - SIGNOFF PASS
   * - slew pins over 1 ns (slow corner, each mode)
     - 13
     - 0
   * - setup, hold (ns)
     - +1.336, +0.116
     - +1.207, +0.105
   * - cell area (um2), wire (m)
     - 803,262, 3.72
     - 806,044, 3.79
   * - power (mW)
     - 14.095
     - 14.384
   * - slack optimism (ns)
     - 0.181
     - 0.044
   * - wire delay within 10%, worst layer
     - 21.1%
     - 17.2%

mutants-4
~~~~~~~~~

The mutant check alone on commit 662f8f9 caught 29 of 30 mutants over all modules (96.7%) and 19 of 20 in
control logic (95%). A core reset in test mode with the clocks stopped in the middle of an encode pass
now catches the code-table read's valid flag left out of the reset. ``pass_start`` left out of the reset
stays, proved to change no state by ``tests/proofs/pass_start.ys`` (see the mutants record).

release-1
~~~~~~~~~

Release 1.0 was made from a clean clone of commit f014aca, whose layout is that of b975a92 and whose
``runs/signoff.csv`` holds final-2's figures. ``make signoff THREADS=4`` rebuilt everything and ran the whole
sign-off, the measures and the views check in 42 minutes. Then ``signoff run signoff/pje.toml --release`` ran
in the same folder in 9 minutes. Both ended::

   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8.0604e+05 wire_length_um=3.7865e+06 power_mw=14.384 period_ns=9.708 setup_slack_ns=1.2072 hold_slack_ns=0.10471 ...
   SIGNOFF PASS pje: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check now passed on all 17 figures, so the build repeats exactly. The release run left out the kit's
extra DRC rules, as it says for a release of over 10,000 cells, and its DRC took 576 s where the first part's
took 2,347 s with them; both found no violation. The project's own checks of the first part gave the same
figures as final-2: X CHECK PASS, 16 of 16 chains, slack optimism 0.044 ns, channel use 44.0%, the floorplan
check and the views check (0.0470 ns inside), and wire delay 17.2% within 10% (FAIL). ``make signoff`` therefore
ended with status 1.

The sign-off command signs the release off, but the wire-delay correlation target of the requirements is missed,
so the block is not signed off. The excerpts are ``runs/release-1-make.txt`` and ``runs/release-1.txt``.

ci-4
~~~~

``.ci/run`` on a clean clone of commit cb07199, with an empty environment apart from ``PATH``, passed in 4
minutes 28 seconds.


ci-5
~~~~

``.ci/run`` on a clean clone of commit b125c11, with an empty environment apart from ``PATH``, passed in 4
minutes 34 seconds.


margins-A to -E, full-1
~~~~~~~~~~~~~~~~~~~~~~~

The trials of clock gating from synthesis, shared ties and the stage and hold margins. The power and area
recovery record gives each run's settings, figures and needs, and the whole sign-off of margins-E's layout.


ci-6
~~~~

``.ci/run`` on a clean clone of commit 5229970 in ``/work``, with an empty environment apart from ``PATH``
and ``PDK_ROOT``, passed in 4 minutes 37 seconds. The lock check compared 3 items, the bench and its cases
among them.


release-1.1
~~~~~~~~~~~

Release 1.1 was made from a clean clone of commit 5229970 in ``/work``. ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` rebuilt everything and ran the whole sign-off, the measures and the views
check in 31 minutes, and ``signoff run signoff/pje.toml --release`` then ran in the same folder in 9 minutes.
Both ended with SIGNOFF PASS, the second with the record check at 17 of 17 on the figures that the first
wrote, and with the goals on power and area at 4 of 4::

   figures: ... synth_cells=30964 ... cell_area_um2=7.2995e+05 wire_length_um=3.259e+06 power_mw=10.813
   period_ns=9.708 setup_slack_ns=1.264 hold_slack_ns=0.076457 ...
   SIGNOFF PASS pje: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst setup was +1.264 ns (functional mode, slow corner, bank 1's read data into its register) and worst hold
+0.076 ns (fast corner, ``ahb_hready`` into the enable of ``clockgate$_163``, a gate from synthesis). The static
drop was 0.042% on VDD and 0.041% on VSS. Mutants were caught 29 of 30 and 19 of 20 in control. The project's
own checks gave X CHECK PASS, 16 of 16 chains, slack optimism -0.011 ns at placement and -0.047 ns after the
tree (pessimistic in both modes), hold optimism 0.154 ns, channel use 26.1% (south-east, Metal4), the
floorplan check and the views check (0.0484 ns inside), and wire delay 13.8% within 10% (FAIL, the listed
pending row). ``make signoff`` therefore ended with status 1. The excerpts are ``runs/release-1.1-make.txt`` and
``runs/release-1.1.txt``.


ci-7
~~~~

``.ci/run`` on a clean clone of commit 3d94760 in ``/work``, with an empty environment apart from ``PATH``
and ``PDK_ROOT``, passed in 4 minutes 28 seconds, the lock check at 3 of 3.


eco-1, eco-2
~~~~~~~~~~~~

The functional ECO of release 1.2 on release 1.1's routed layout, eco-1 as an earlier session left the
stage (commit 14fa498) and eco-2 at commit 3d7ef88 with the frozen exceptions of commit 3a986bc. eco-1
failed the frozen, clocks and electrical checks, and eco-2 passed every check of a whole sign-off run
but the record. The ECO record gives both.


ci-8
~~~~

``.ci/run`` on a clean clone of commit 6adeb14 in ``/work``, with an empty environment apart from ``PATH``
and ``PDK_ROOT``, passed in 9 minutes 30 seconds, with the patched copy's lock, design and bench checks
added (before ``make eco_test`` joined CI).


release-1.2
~~~~~~~~~~~

Release 1.2 was made from a clean clone of commit afb51e8 in ``/work``. ``make signoff
SIGNOFF_FLAGS=--record THREADS=4`` rebuilt release 1.1's layout, signed it off, ran ``make measures`` and
``make check_views``, then built the ECO layout and its views, signed it off and ran ``make
eco_measures``, in 4,492 s. Both sign-off runs ended with SIGNOFF PASS::

   SIGNOFF PASS pje: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pje_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release 1.1 rows of ``runs/signoff.csv`` came out unchanged, and its final DEF has the SHA-256
``4050288f51bcac1705de7f8ca65a1de8d0a344e2f44bb0382009a5e146a34ea7``, the same as a build of commit
5229970 with ``make finish THREADS=4`` in ``/work/r11``. The ECO layout repeated eco-2's figures: 381
cells added, 133 removed, none resized or moved, 889 nets rerouted, setup +0.802 ns, hold +0.085 ns,
10.845 mW and 733,493 um2, and its final DEF has the same SHA-256 as eco-2's (``ca58d304…0fddf2e``). ``make measures`` failed only on the wire-delay measure (13.8%, the listed
pending row), so ``make signoff`` ended with status 1. ``make eco_measures`` passed: X CHECK PASS on the
patched RTL, 16 of 16 chains, and the views check with 0 misses (0.0484 ns inside).

``signoff run signoff/pje.toml --release`` (820 s) and then ``signoff run signoff/pje_eco.toml --release``
(732 s) ran in the same folder. Both ended with SIGNOFF PASS under the release bars, the record check at 17
of 17 on each, and the ECO's seven goals met::

   SIGNOFF PASS pje: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pje_eco: 31 passed; not applicable: rebuilt, levels, faults
 The excerpts are ``runs/release-1.2-make.txt`` and ``runs/release-1.2.txt``.


ci-9
~~~~

``.ci/run`` on a clean clone of commit a1125ee, the release commit of release 1.2, in ``/work``, with an empty
environment apart from ``PATH`` and ``PDK_ROOT``, passed in 8 minutes 3 seconds, ``make eco_test`` and the
patched copy's lock, design and bench checks among it.


spares-0 to ctsB, sd, V1 to V3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial runs of release 1.3's spare step and the flow settings around it, each a full flow run from synthesis
with 4 threads in a run folder of its own. The spare cell record gives each with its figures.


release-1.3 (first run)
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on a clean clone of commit 2a67f8d in ``/work`` (2,019 s).
The sign-off command failed the power goal alone (11.009 mW against 11.0), with every other check passing;
``make measures`` failed only on the wire-delay measure (20.7%). The excerpt is
``runs/release-1.3-first-make.txt``, and the release record gives the cause and the fix.


release-1.3
~~~~~~~~~~~

Release 1.3 was made from a clean clone of commit fd49656 in ``/work``. ``make signoff
SIGNOFF_FLAGS=--record THREADS=4`` built the layout, ran the sign-off command, ``make measures`` and ``make
check_views`` in 2,086 s. The sign-off command ended with SIGNOFF PASS (29 passed), and ``make measures``
failed on the wire-delay measure (21.2%) and the slack correlation at placement (1.055 ns), both listed in
``signoff/pending``, so ``make signoff`` ended with status 1. ``signoff run signoff/pje.toml --release`` then
ended with SIGNOFF PASS (30 passed, record 17 of 17, goals 4 of 4) in 670 s. Its final DEF is the same as
trial ctsB's (SHA-256 ``d63768a9…fdd6353b8``). The release record gives the figures, and the excerpts are
``runs/release-1.3-make.txt`` and ``runs/release-1.3.txt``.


ci-10
~~~~~

``.ci/run`` on a clean clone of commit 3829ad5, the release commit of release 1.3, in ``/work``, with an
empty environment apart from ``PATH`` and ``PDK_ROOT``, passed in 5 minutes 51 seconds: the lock check at 3
of 3, both equivalence proofs with the spares in, and the floorplan check with the pins and spare rules.

The same on commit 256ae77, which names the release commit in the README, passed in 5 minutes 37 seconds.


base14, fc1, q1, q2, q4, q1f, q4f, fx1, fx2, fc2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial runs of release 1.4's fix to the slack correlation, of commit c11665f's flow with the tree stage's
setup repair scope that each names (fx2 and fc2 of commit 21539f3's), with 4 threads in run folders of their
own. base14, fc1, q1f, q4f and fx1 are full flow runs from synthesis with ``make measures`` and the sign-off
command's power check; fx2 is a full flow run without them, and fc2 stopped at global route; q1, q2 and q4
ran the clock tree stage alone on fc1's placement and were timed at placement and after the tree. The
release 1.4 record gives each with its figures. base14 (scope ``all``) repeated release 1.3's final DEF bit
for bit, and fx2 repeated fx1's.


release-1.4
~~~~~~~~~~~

Release 1.4 was made from a clean clone of commit 32c5f99 in ``/work``. ``make signoff
SIGNOFF_FLAGS=--record THREADS=4`` built the layout, ran the sign-off command, ``make measures`` and ``make
check_views`` in 2,080 s. The sign-off command ended with SIGNOFF PASS (29 passed), and ``make measures``
failed only on the wire-delay measure (21.3%), listed in ``signoff/pending``; the slack correlation passed
(0.019 ns at placement, -0.002 ns after the tree), so ``make signoff`` ended with status 1. ``signoff run
signoff/pje.toml --release`` then ended with SIGNOFF PASS (30 passed, record 17 of 17, goals 4 of 4) in 621 s.
Its final DEF is trial fx1's (SHA-256 ``775c619f…ba22d0aef``). A first run of commit a7f473d in
``/var/cache`` gave the same layout but could not run the lock check there, and a second in ``/work`` was
stopped for commit 21539f3 (release 1.4 record). The excerpts are ``runs/release-1.4-make.txt`` and
``runs/release-1.4.txt``.


ci-11, ci-12
~~~~~~~~~~~~

``.ci/run`` on clean clones in ``/work``, with an empty environment apart from ``PATH`` and ``PDK_ROOT``: on
commit a7f473d (the tree stage's repair held to sizing, and ``make slack_trace``) it passed in 6 minutes 55
seconds, and on commit 32c5f99, release 1.4's build commit, in 5 minutes 25 seconds.

ci-13
~~~~~

``.ci/run`` on a clean clone of commit 1d97c93, the release commit of release 1.4, in ``/work``, with an empty
environment apart from ``PATH`` and ``PDK_ROOT``, passed in 4 minutes 50 seconds.

eco-t1
~~~~~~

The first trials of release 1.5's metal-only change, in ``build/pje_eco`` of a working copy before the stage
scripts were committed: the plan of commit 19b56e9 stopped in the router with no access point to the outputs
of ``spare_g22_buf`` and ``spare_g56_mux2``, and a run that kept the tapped nets' old wires showed the router
rebuilding them whole; the plan of commit bfed1ec then routed 22 nets with no violation, and ``signoff run
signoff/pje_eco.toml --only ...`` on it passed every check but frozen's Metal1 item (release 1.5 record, What
failed on the way). The review of the plan read this layout.

release-1.5
~~~~~~~~~~~

Release 1.5 was made from a clean clone of commit 8bd7085 in ``/work``. ``make signoff SIGNOFF_FLAGS=--record
THREADS=4`` rebuilt release 1.4's layout to run release-1.4's final DEF byte for byte, gave SIGNOFF PASS for
``pje``, built the patched copy, its synthesis and the changed layout, and gave SIGNOFF OPEN for ``pje_eco``
with frozen's Metal1 item pending (tool). ``make measures`` missed the wire-delay correlation and stopped in
the floorplan check on an unset list (fixed in 741a20c, whose rebuild measured the same layouts with every
other measure passing); ``make eco_measures`` passed. ``signoff run --release`` then ran on both
configurations. The excerpts are ``runs/release-1.5-make.txt`` and ``runs/release-1.5.txt``, and the record
``runs/release_1_5.rst``.

ci-16
~~~~~

``.ci/run`` on a clean clone of commit 741a20c in ``/work``, with an empty environment apart from ``PATH``
and ``PDK_ROOT``, passed in 9 minutes 50 seconds, beside run release-1.5's sign-off on the same machine.

ci-17
~~~~~

``.ci/run`` on a clean clone of commit 2bc7331, the release commit of release 1.5, in ``/work``, with an empty
environment apart from ``PATH`` and ``PDK_ROOT``, passed in 9 minutes 4 seconds.

breakdown-1.5
~~~~~~~~~~~~~

Release 1.5's power broken down for the power plan, on a clean checkout of the release commit 2bc7331 rebuilt
with its changed layout: the sign-off command's power check (bench workload, typical corner), then
``scripts/power_breakdown.py`` by class and unit, and ``make pass_power`` by pass and pause. The power plan
gives its tables.


t1, t2, t3
~~~~~~~~~~

Trial runs of release 1.6, each a full flow run from synthesis with 4 threads in a run folder of its own, with
``make measures``. t1 built commit a9a8ca2's RTL with the flow unchanged, and the sign-off command's power
check ran on it (8.136 mW). t2 and t3 added a slew repair on the global routes at the tree stage, at 10% and
no margin, in a working copy that was not committed, and were dropped for their area. The release 1.6 record
gives their figures.


m16-so1
~~~~~~~

The sign-off command on trial t1's layout, before the build commit. Its crossings check failed: 904
crossings out of the write FIFO's entries were unlisted under their new name, and commit 017b875 renamed the
entry (release 1.6 record, What failed on the way). The figures of t1 in the release 1.6 record that name no
other run come from t1's own flow run and this one.


review-1.6
~~~~~~~~~~

The power plan's review by a reviewer who had no part in the plan, on commit a9a8ca2's RTL and trial t1's
layout: the cases of the design review's section "Power plan review", with its findings P1 to P4.


trace-1.5
~~~~~~~~~

The metal-only stage's timing traced against the sign-off's on a clean checkout of 2bc7331, rebuilt with
``make finish views eco_source eco_synth eco_finish eco_views THREADS=4``, and timed again with the fixed stage
script of commit d1f511d (record "The metal-only stage's timing against the sign-off's").


gating-1.6
~~~~~~~~~~

``tb/unit/run_pje_gating.sh`` and ``scripts/gating_mutants.sh`` on commit a94f912 (13 of 13 mutants caught),
and the scan shift simulation on trial t1's netlist with one group's test enable tied low (14 of 16 chains
failed) (clock gate verification record, release 1.6).


ci-19
~~~~~

``.ci/run`` on a clean clone of commit 017b875, release 1.6's build commit, in ``/work``, with an empty
environment apart from ``PATH`` and ``PDK_ROOT``, passed in 6 minutes 44 seconds. The machine was replaced
afterwards, and its log with it.


ci-21
~~~~~

``.ci/run`` on a clean clone of commit 017b875, release 1.6's build commit, in ``/work`` on the replacement
machine, with an empty environment apart from ``PATH`` and ``PDK_ROOT``, passed in 12 minutes 29 seconds,
beside a first attempt at run release-1.6 on the same commit. That attempt was cut short in the sign-off's
DRC when the machine was replaced again, and its results went with it.


ci-22
~~~~~

``.ci/run`` on a clean clone of commit 8f05e45 (the gating bench and mutants, the stage's timing trace and the
small items on top of 017b875), in ``/work`` on a third machine, with an empty environment apart from ``PATH``
and ``PDK_ROOT``, passed in 6 minutes 30 seconds, beside the start of a second attempt at run release-1.6.


t4
~~

A trial of the ECO stage's buffer sizing. The second attempt at run release-1.6, a clean clone of 017b875 built
with ``make signoff SIGNOFF_FLAGS=--record THREADS=4``, repeated t1 up to the ECO stage (worst setup slack
+0.724 ns and hold -0.092 ns before repair, the same six slew buffers); it was stopped in the sign-off for
this trial. Its stages up to detailed routing were copied into a clone of main with the changed ECO script,
and ``make eco finish THREADS=4`` and ``scripts/slack_correlation.tcl`` (as ``make measures`` runs it) ran
there. The release 1.6 record gives the figures; the script became commit 63b7966, the new build commit.


ci-23
~~~~~

``.ci/run`` on a clean clone of commit 63b7966, release 1.6's build commit, in ``/work``, with an empty
environment apart from ``PATH`` and ``PDK_ROOT``, passed in 8 minutes 54 seconds, beside run release-1.6.


r14-base
~~~~~~~~

Release 1.4 rebuilt for the base comparison: a clean clone of 32c5f99 with ``make finish THREADS=4``. Its final
DEF is run release-1.4's byte for byte (SHA-256 ``775c619f…ba22d0aef``), and ``scripts/compare_base.py
--new-spares`` compared run release-1.6's final DEF against it (release 1.6 record, The base).


release-1.6
~~~~~~~~~~~

Release 1.6's release run: a clean clone of the build commit 63b7966 in ``/work``, with ``build/`` linked to
an empty folder under ``/var/cache``, ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` (52 minutes; SIGNOFF
PASS of ``pje``, 29 passed; ``make measures`` status 1 on the wire-delay row alone; ``make check_views``
passed), then ``signoff run signoff/pje.toml --release`` in the same clone (15.6 minutes; SIGNOFF PASS, 30
passed), then ``make doc/layout.png`` and ``make pass_power POWER_RUN=build/signoff/pje`` (whole run 8.089 mW). Its final DEF is trial t4's byte for byte. The power breakdown of the
release 1.6 record ran ``scripts/power_breakdown.py`` on its sign-off power run and its netlist. Figures in
``runs/signoff.csv``, the release 1.6 record and the excerpts ``runs/release-1.6-make.txt`` and
``runs/release-1.6.txt``.


ci-24
~~~~~

``.ci/run`` on a clean clone of commit ad347af, release 1.6's release commit, in ``/work``, with an empty
environment apart from ``PATH`` and ``PDK_ROOT``, passed in 7 minutes 11 seconds.


r16-120
~~~~~~~

Release 1.6's routed layout (run release-1.6's build folder, from 63b7966) timed at 8.333 ns:
``signoff run signoff/pje_120.toml --only slack`` with the run folder pointed at it (worst setup -0.191 ns,
hold +0.043 ns, 4 endpoints failing), and ``make grade_classes`` on its final database with the finishing
stage's slow parasitics (the flow's view). The specification's section Speed grades gives both by class.


ci-26
~~~~~

``.ci/run`` on a clean clone of commit 61d7cb8, the lock step of release 1.7, in ``/work``, with an empty
environment apart from ``PATH`` and ``PDK_ROOT``, passed. Its time was not taken.


r17-t1 to r17-t5
~~~~~~~~~~~~~~~~

The trials of release 1.7, each the full flow from synthesis at 8.333 ns with ``make finish THREADS=4`` in the
main clone: t1 on 61d7cb8, t2 on 1a251c1 with the SRAM lead not yet committed, t3 on fd442f1, t4 on
c9f5a42 (with 43e147b), t5 on 8b2dd76. Each was timed with ``signoff run ... --only`` on a copy of its run
folder (slack, clocks, electrical, sdc; power from t3 on) at both grades, and t3 and t4 with ``make views
measures``. t5's final DEF equals t4's (SHA-256 ``7c20e10e74aa…``). The release 1.7 record gives the figures.


review-1.7
~~~~~~~~~~

The review of the speed grade plan by a reviewer with no part in it, on trial t2: the sign-off's endpoint
tables at both grades, an own OpenSTA run on t2's database with the sign-off's inputs, the testbench at 8.333 ns
(12 runs, and 40 reset and round-trip runs on seeds 21 to 30), the latency and workload tests on the RTL before
and after the gate split, and an equivalence check of the old and new block buffer. Findings G1 to G4 are in
the design review.


t4-120
~~~~~~

A whole ``signoff run signoff/pje_120.toml`` on trial t4's run folder, before the release run: 29 passed, and
the record check failed because ``runs/signoff.csv`` had no row of ``pje_120`` yet (DRC 2,698 s). Setup
+0.321 ns, hold +0.046 ns, power 9.332 mW, cell area 758,500 um2, mutants 29 of 30 and 19 of 20 with survivors
22 and 90.


ci-27
~~~~~

``.ci/run`` on a clean clone of commit 67d3588, release 1.7's build commit, in ``/work``, with an empty
environment apart from ``PATH`` and ``PDK_ROOT``, passed in 7 minutes 33 seconds.


release-1.7
~~~~~~~~~~~

Release 1.7's release run: a clean clone of the build commit 67d3588 in ``/work``, with ``build/`` linked to an
empty folder under ``/var/cache``, ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` (93 minutes; SIGNOFF PASS of
``pje`` and of ``pje_120``, 29 passed each; ``make measures`` status 1 on the wire-delay row alone; ``make
check_views`` passed at both grades), then ``signoff run signoff/pje.toml --release`` (17.7 minutes) and
``signoff run signoff/pje_120.toml --release`` (14.8 minutes) in the same clone (SIGNOFF PASS, 30 passed each),
then ``make doc/layout.png`` and ``scripts/power_breakdown.py`` on the 103 MHz power run. Its final DEF is
trial t4's byte for byte. Figures in ``runs/signoff.csv``, the release 1.7 record and the excerpts
``runs/release-1.7-make.txt`` and ``runs/release-1.7.txt``.


ci-28
~~~~~

``.ci/run`` on a clean clone of commit 97c6c70, release 1.7's release commit, in ``/work``, with an empty
environment apart from ``PATH`` and ``PDK_ROOT``, passed in 8 minutes 28 seconds.


r18-f1 to r18-f7
~~~~~~~~~~~~~~~~

The trials of release 1.8, each the full flow from synthesis with ``make finish THREADS=4`` in the main clone:
f1 on the repair's RTL with the reset ports unclocked (stopped at the floorplan's endpoint check), f2 with the
reset ports timed as inputs (stopped at the finishing stage's spare clock reach, 333 um), f3 with the reach at
350 um, timed with ``signoff run signoff/pje_120.toml --only`` (slack failed by 3.236 ns through the scan
bypass, one unlisted crossing), f4 with an unbypassed reset output for ``capture_in_reset`` (stopped after the
tree at ``u_bank2``'s lead of 0.225 ns), f5 and f6 on the committed state of 0b8e9f0 (finished; the sign-off's
structure, crossings, electrical, slack, clocks, constrained, exceptions and sdc passed for ``pje_120`` and
gatesim, equiv, rtl and size for ``pje``; the crossings check passed for ``pje``), and f7 after the release run
with ``-ignore_clock_latency`` off the ``hresetn`` bound (``make finish views check_views``; the views check
missed as in release-1.8). The release 1.8 record gives the figures.


review-1.8
~~~~~~~~~~

The review of the release 1.8 reset plan by a reviewer with no part in it, on paper: the requirements, the
specification's reset plan, the interface document's clocks, requests and resets sections and the functional
constraints' reset section, worked case by case at both grades. Findings D1 to D12 are in the design review.


ci-30
~~~~~

``.ci/run`` on a clean clone of commit 0b8e9f0, release 1.8's build commit, in ``/work``, with an empty
environment apart from ``PATH`` and ``PDK_ROOT``, passed in 10 minutes 51 seconds.


release-1.8
~~~~~~~~~~~

Release 1.8's release run: a clean clone of the build commit 0b8e9f0 in ``/work``, with ``build/`` linked to an
empty folder under ``/var/cache``, ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` (104 minutes; SIGNOFF PASS
of ``pje`` and of ``pje_120``, 29 passed each; ``make measures`` status 1 on the wire-delay row alone; ``make
check_views`` failed on the ``hresetn`` row at both grades), then ``signoff run signoff/pje.toml --release``
and ``signoff run signoff/pje_120.toml --release`` in the same clone, then ``make doc/layout.png``. Release
1.7's final DEF was rebuilt from f04b41a for ``scripts/compare_base.py --new-spares``. Figures in
``runs/signoff.csv``, the release 1.8 record and the excerpts ``runs/release-1.8-make.txt`` and
``runs/release-1.8.txt``.


ci-31
~~~~~

``.ci/run`` on a clean clone of commit 9159df6, release 1.8's release commit, in ``/work``, with an empty
environment apart from ``PATH`` and ``PDK_ROOT``, passed in 7 minutes 6 seconds.
