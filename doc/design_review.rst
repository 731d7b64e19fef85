Design review
=============

The plan was reviewed twice by reading, against the requirements. Each finding below gives the case
that fails, its severity, the fix taken into the specification or the reason for none, and the test
or run that covers it. The result column says what that test or run has shown so far, with the run and commit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - At 16 coefficients a cycle the block is complete only at edge 6, and a first symbol at zigzag
       20 leaves the code-table read at edge 11, past the limit of 10.
     - high
     - ``COEFS_PER_CYCLE`` stays at 32. The latency equation is in the specification.
     - bench run ``latency``, ``FIRST_CODE`` of every encode pass
     - met: ``FIRST_CODE`` 8 or 9 wherever the first block has a symbol (runs ``latency``, ``workload``, commit 39cc639)
   * - R2
     - For an empty first block the limit cannot be met: with two empty blocks the first code leaves
       at edge 12.
     - medium
     - The limit covers a first block with a symbol in the band. Later blocks have 8 or 9 cycles from
       their address edge, one more after an EOB run symbol.
     - bench run ``latency`` with empty first blocks and symbols in both windows
     - met: 14 for a scan whose first three blocks are empty, within the later-block rule
   * - R3
     - A DC scan of one component sent in MCU order puts every difference from the third block on
       the wrong block and sends 20 extra codes.
     - high
     - The block order follows the scan's component count.
     - bench run ``dc_single`` with Y-only and Cb-only DC scans
     - met: run ``dc_single`` matches the model byte for byte
   * - R4
     - Coefficients of -32768 or 32767 have sizes 15 and 16, which no table holds.
     - medium
     - Input range of 8-bit samples, saturated with a sticky status bit.
     - bench run ``extremes``
     - met: run ``extremes`` reaches sizes 11 and 10 and sets ``SATURATED``
   * - R5
     - ``hresetn`` one cycle into a write let the core write zeros to address 0, and ``rst_n`` during a
       read could return OKAY with data 0.
     - medium
     - Crossing data registers have no reset. The interface document states the outcome of each
       reset in each cycle of a transfer.
     - bench runs ``reset_core``, ``reset_ahb``, ``reset_both``
     - met: runs ``reset_core``, ``reset_ahb``, ``reset_both`` pass
   * - R6
     - Script cycles could include firmware's pauses, about 41,000 core cycles over eight AC scans.
     - medium
     - Only active passes count, in ``BUSY_CYCLES`` and in the bench alike. Writes are posted and
       counts are read two to a word.
     - bench run ``workload``, figures ``script_cycles`` and ``pause_cycles``
     - met: ``script_cycles`` 18,357, ``pause_cycles`` 34,473 (run ``workload``)
   * - R7
     - Abutted banks leave no place for the bus to climb to Metal5.
     - medium
     - A 30 um gap between the outer and inner bank of each row.
     - first global route, congestion map and layer use per gap
     - met in run route-1: no global-route overflow and no routing violation. Layer use measured by
       ``scripts/channel_use.tcl`` on the closing layout, run final-2 (commit b975a92): the west gaps carry
       54 and 59 nets, up to 13.4% of Metal4 and 3.7% of Metal5, the east gaps 1 and 31 nets, up to 5.4% of
       Metal4, so only some of the outer banks' wiring climbs in them. The channels use at most 42.0%
       (north), 44.0% (south-west) and 13.1% (south-east), each on Metal4. The channel use record gives
       every layer and the earlier run lead1.
   * - R8
     - The outline's spare width was 74 um, and the rows fit at 46% only above about 0.53 mm2 of
       cells.
     - medium
     - Channels and gaps enter the outline. Below the bound the outline is the smallest that holds
       the rows and the utilization miss is listed.
     - synthesis area and the floorplan check's utilization figure
     - met: 32,917 cells, 0.65 mm2, above the bound; utilization 45.9% (run route-1)
   * - R9
     - The EOB-run limit of 32,767 cannot be reached with 300 blocks.
     - low
     - Built as required and reached by a unit testbench.
     - unit testbench of ``pje_eob_corr``
     - met: the unit bench reaches 32,767 and the EOB14 symbol
   * - R10
     - The bank read budget used 0.1 ns of setup where a scan flop needs about 0.3 ns.
     - low
     - 1.2 ns left for wire and skew, and each SRAM clock pin on its own tree buffer.
     - placed and post-CTS timing of the bank read paths
     - met in run route-1: bank read slack 0.72 to 0.99 ns after the tree; sign-off slack passes
   * - R11
     - The read time at 16 coefficients a cycle was given as 16,000 cycles.
     - low
     - Corrected to 12,880.
     - none needed
     - closed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - S1
     - A flush decided within a block splits its correction bits across two EOB runs: a run holding
       960 bits and a block with 63 history bits passes 1,000 after 31 of them.
     - high
     - The flush is decided once per block, after its last position, when the buffer holds more
       than 937 bits, as the reference encoder does.
     - unit testbench of ``pje_eob_corr``, bench run ``corrbuf``, and the model's streams decoded by an
       independent decoder
     - met: unit bench, run ``corrbuf``, and the independent decode of every case
   * - S2
     - ``hresetn`` alone clears the FIFO write pointer and the core replays three old writes.
     - high
     - Both pointers and their synchronizers are reset from ``rst_n`` only.
     - bench runs ``reset_ahb`` and ``reset_core`` with non-zero pointers
     - met: resets with the pointers at 4 to 7 replay no write
   * - S3
     - A second image offered between the two passes of a scan overwrites the stored one.
     - high
     - The input is disarmed at the image's last beat until a ``LOAD`` command, which is refused
       during a pass.
     - bench run ``ahb``
     - met: run ``ahb`` refuses beats until ``LOAD``
   * - S4
     - A transfer in the first cycle after ``hresetn`` rises is lost with an OKAY response.
     - medium
     - Address-phase registers have no reset and sample whenever ``ahb_hready`` is high. A captured
       transfer waits until the reset ends.
     - bench run ``reset_ahb`` with the bus ready held by another slave
     - met: run ``reset_ahb`` serves the transfer of the first cycle
   * - S5
     - A table write or histogram read during a pass either corrupts a code or hangs the bus.
     - high
     - During a pass, table, script and length writes are ignored with ``ACCESS_ERR``, and table
       and histogram reads return 0 at once.
     - bench run ``ahb``
     - met: run ``ahb``
   * - S6
     - Luma and chroma DC counts merge in one histogram.
     - medium
     - DC bins are 16 x table + size.
     - bench runs ``workload`` and ``dc_single`` against the model's histograms
     - met: runs ``workload`` and ``dc_single`` match the model's histograms

Clock gating review
-------------------

This review covers commits be169e8 and b2cee6f with their layout run pje-cg-A, and it did not rerun the
commit's power figures or the bench on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - CG1
     - Tie sharing joins pins that lie far apart. In run pje-cg-A the tie ``sg13g2_tielo_shared_788``
       at (2,753, 352) um drives seven BIST pins of ``u_bank3.u_sram.u_macro`` in the south row, among
       them ``A_BIST_EN``, and ``A_BIST_ADDR[0]`` of ``u_bank5.u_sram.u_macro`` in the north row, over
       1,450 um of routed wire. 91 tie nets are longer than 500 um and 21 join two macros or a macro and
       flops. Tie wire adds up to 173.7 mm, against 54.6 mm in the release 1.0 run, whose longest tie
       net was 41 um. ``share_tie_cells`` puts every pin at the centre of its instance, so all pins of an
       SRAM fall on one point, and ``split_points`` cuts at multiples of eight and fills a group across
       macros.
     - low
     - Take each pin's own position in ``share_tie_cells``, give a macro's pins ties of their own
       macro and bound the span of a group. No limit failed, since sign-off electrical passed on
       pje-cg-A, but the worst slew at the fast corner was on a tie net (``u_bank5``
       ``A_BIST_ADDR[0]``, 0.105 ns of 0.38). Fixed after the review: ``share_tie_cells`` takes each
       pin's own place, shares a macro's ties among its own pins only, and halves a cluster until it
       is at most ``::flow(tie_span)`` (40 um) wide and high.
     - tie net lengths of the final DEF of pje-cg-A and of the release 1.0 run, sign-off electrical
       on pje-cg-A; after the fix, routed tie net lengths of the build of the fix's commit
     - fixed: 1,308 ties, the longest tie net 133 um, 68.1 mm of tie wire in all (build of the fix's
       commit)

Cases worked without a fault, all on run pje-cg-A:

* Enable timing. Every one of the 163 inferred gates (``clockgate$_1`` to ``clockgate$_163``) takes its
  enable from registers of its own clock, from a second synchronizer stage (``u_request_sync.stage2``
  for ``clockgate$_50`` and ``$_51``, ``u_write_pointer_sync.stage2`` for ``$_35`` to ``$_43``) or from a
  port of its own clock (``s_axis_tvalid`` for 16 gates and ``ahb_hready`` for the three hclk gates). No
  enable reaches the other domain, ``rst_n``, ``hresetn`` or ``scan_mode``. Gating setup is timed in
  func mode, worst 1.823 ns at ``clockgate$_48`` after routing, and sign-off slack passes in both modes
  at all three corners (setup 1.311 ns, hold 0.089 ns). Both modes hold ``SCE`` by case analysis, as
  they did for the 84 gates of the RTL.
* Scan shift. All 247 ``SCE`` pins of the final netlist reach ``scan_en`` through three buffer levels,
  and none is tied. The scan shift simulation passes 16 of 16 chains over 6,460 flops, and fails chain
  11 when ``SCE`` of ``clockgate$_145`` is tied low in a copy of the netlist.
* Reset. The reset multiplexers are the same cells as in the release 1.0 run, and no enable reads a
  reset. The four-state reset testbench, run on the routed netlists of pje-cg-A and of release 1.0,
  finds no unknown control output, and the same 4,559 flops unknown after reset in both, all of them
  flops without a reset.
* Pause between passes. 655 flops stay ungated (451 on clk, 204 on hclk), among them every
  synchronizer stage, the read handshake, the write side of the write FIFO, ``u_regs.state``, the
  sticky bits and ``edge_count``. ``BUSY_CYCLES`` (``clockgate$_139`` to ``$_144``) and the FIFO read
  pointer with its Gray copy (``clockgate$_38`` and ``$_43``) are gated on their own enables, which the
  equivalence check proves equal to the RTL's. Sign-off crossings pass 8 of 8.
* Synthesis view. The equivalence check proves the synthesized netlist (7 s) and the final netlist
  with ``scan_en`` at 0 (8 s). It finds a difference when the reset of ``u_regs.busy_cycles[0]`` is
  tied off, and gives no proof when the enable of ``clockgate$_139`` is tied high, so reset and enable
  behaviour are covered.
* Shared ties. No tie net drives more than 8 pins, and none reaches a scan enable, a scan input or a
  test enable of a clock gate.

SCAN_BYTES review
-----------------

The specification's change for ``SCAN_BYTES`` and the ECO plan were reviewed by reading, against the
requirements, before the patch was written. The reviewer read the RTL of release 1.1, the flow
scripts, and release 1.1's routed DEF and chain record, and ran no simulation. The specification's
behaviour and the width held. The findings are all on how the new flops join the frozen layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - E1
     - Swapping the new flops as the floorplan stage does puts 24 ``SCE`` pins and the gate's test
       enable on the ``scan_en`` port net, which drives only 2 tree buffers in release 1.1. It then
       has 27 loads against the fanout limit of 8, and becomes the untimed net that reached 1.50 ns
       of slew before the scan enable trees were built.
     - high
     - The stage connects each new test pin to the nearest leaf of the scan enable trees that has
       room, and adds a leaf buffer where none has.
     - sign-off electrical and slack in both modes, the shift simulation
     - closed: electrical and slack pass in both modes, shift simulation 16 of 16 (eco-2, repeated in release-1.2)
   * - E2
     - With ``scan_mode`` at 0 the core reset, its tree and the reset synchronizer's last stage
       ``u_core_reset.stage[1]`` have the same function. If the cone copy picks the stage, shift data
       resets the new flops and the chain fails. If it picks a tree net, that net exceeds 8 loads.
     - high
     - Reset, clock and test pins are never matched by function. The stage connects each new
       ``RESET_B`` to the nearest leaf of the core reset tree with room, or a new leaf buffer.
     - equivalence, the four-state reset check, the shift simulation
     - closed: equivalence, four-state reset check and shift simulation pass (eco-2, repeated in release-1.2)
   * - E3
     - 856 of 978 clock nets with flops lie behind a clock gate, and the three nearest to
       ``pje_regs`` are gated. A beat register on a closed branch keeps a stale 8, which holds the
       count's gate open, so the count adds 8 at every edge. The nearest ungated leaf has 7 sinks, and
       20 flops on one new gate exceed the limit of 8.
     - high
     - New clock pins go only on leaves that reach ``clk`` through buffers alone and have room, or on
       a new leaf buffer from such a net. The count's gate drives its 20 flops through new clock
       buffers of at most 8 sinks each.
     - equivalence, sign-off electrical and clocks, the patched bench on the ECO netlist (gate
       simulation)
     - closed: equivalence, electrical, clocks (largest clock slew 65.9 ps) and gate simulation pass (eco-2, repeated in release-1.2)
   * - E4
     - The stage writes no chain record, so the shift simulation finds 24 flops on no chain. Links from
       ungated to gated branches carry shift hold risk, and the plan does not name the modes of hold
       repair.
     - medium
     - The stage writes the ECO's chain record with the new run in its chain (417 to 441 flops) and
       repairs hold in both modes.
     - shift simulation 16 of 16 on the ECO layout, sign-off hold in shift mode
     - closed: shift simulation 16 of 16 from the ECO's chain record, hold in shift mode +0.085 ns (eco-2, repeated in release-1.2)
   * - E5
     - Setup repair may widen locked start cells, which cannot be legalized without moving a
       neighbour, against the frozen placement and the goal of no moved cell.
     - medium
     - Start cells are dont_touch during repair, which buffers from new cells instead.
     - the stage's legality check, ``cells_moved`` and ``cells_resized`` of the frozen check
     - closed: 0 cells resized, 0 moved (eco-2, repeated in release-1.2)
   * - E6
     - The bound of 1,500 rerouted nets covers only nets whose pins change, while the frozen check
       also counts the neighbours that the router moves, up to as many again.
     - low
     - The goal is the plan's bound with the neighbours, 3,000 nets.
     - ``nets_rerouted`` of the frozen check
     - closed: 889 nets rerouted (eco-2, repeated in release-1.2)

E1 and E2 were fixed as the ECO plan's step 6 describes. The new pins go on the nearest leaves of the
release's trees, and since those leaves are full, each cluster of up to seven pins gets a new buffer on
the leaf that it shares with one of the leaf's own sinks. The first version of the stage (eco-1) gave
them a tree of its own from a net 290 to 620 um away instead, and the clock gates of E3 drove their
flops directly at 200 ps of slew (ECO record, What failed on the way).

Cases worked without a fault, each covered by the tests that the SCAN_BYTES verification record lists
under Review cases:

* Read edge. The address phase ends at an ``hclk`` edge A, and the core samples the read at the 7th
  ``clk`` edge after A at the earliest (8th or 9th in most reads, later behind queued writes or a
  command). The count includes beats up to 2 edges before the sample, so a read includes every beat
  accepted before A, and the sample falls before the data phase ends.
* Last beat. With the last beat accepted at edge L, a read sampled at L misses the beats of L-1 and L,
  one sampled at L+1 misses the last beat, and from L+2 every read returns the final count. A read
  issued after L, or after a ``STATUS`` read that shows the pass ended, returns the final count.
* Back-pressure. The count holds while ``m_axis_tready`` is low and adds each beat once.
* A scan with no byte reads 0 from edge 1 of its encode pass.
* Counting passes, the pause between passes, ``DONE`` and a ``START`` after ``DONE`` leave the count.
* ``rst_n`` alone clears the count at once, and the first read after the core reset window returns
  0. ``hresetn`` alone leaves the count and the pass running, and a read captured in that reset is
  served after it with the count at its own sample edge.
* A read right behind a ``CONTINUE`` that starts an encode pass returns 0 (sample at about 9 edges
  after the command, the clear at 2). A read racing ``START`` returns the last encode pass's count.
* Scan shift and capture, once E1, E2 and E4 are fixed: the new gate is open in shift, the chain stays
  within 600 flops, and capture follows from flops that scan loads.
* Width. 300 x (63 x 26 + 30) bits = 62,550 bytes, with the padding byte and stuffing 125,102 bytes,
  below 2^17.
* Read-select codes. The select register is binary (``WORD_NONE`` is 1010), so the new code 1011
  leaves the others alone. Word 7 still answers ERROR.
* Size. The kit has no full adder, so the adders take about 95 cells and the whole change about 180
  before repair, within the goal of 500.

Spare cell review
-----------------

The spare cell plan of the floorplan guide was reviewed before the release layout, by a reviewer who had
no part in it, against the requirements, the flow's spare stage and rules, and the layout of trial run
spares-2. The reviewer worked each expected change through as a metal-only change on concrete places,
timed the changes in memory with the placement estimate of the flow's layer RC on top of the extracted
slack, and ran the shift simulation on the trial's netlist. No change was routed, and no sign-off check
was run by the review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - The reset and scan enable trees are built in clusters of exactly the fanout limit, so the nets
       nearest a group are full (252 of 257 core reset nets and 959 of 967 scan enable nets drive 8
       pins). Hooking a spare flop's ``RESET_B`` or ``SCE`` or the gate's ``SCE`` onto them breaks the
       limit, and a metal-only change cannot add a buffer. Nets with room lay 184 um (reset) and 196 um
       (scan enable) from a group at the median.
     - must fix
     - The spare step now runs inside the placement stage before the trees are built, with the flop's
       ``RESET_B`` on the reset net of the nearest control register that has a reset and both test
       enables on ``scan_en``, so the tree builders take them in.
     - the spare rules (reset and test enables on their trees), sign-off electrical (fanout)
     - closed: 246 spare reset and test-enable pins on their trees, electrical passes in both modes (release-1.3)
   * - R2
     - The plan's clock rule took the nearest leaf with room. For 66 of 81 groups that is a net behind
       a functional clock gate, which would clock the spare only while an unrelated enable is on. Ungated
       leaves with room lay 32 um away at the median and 175 um at most, and a spare clocked from them
       runs 0.16 to 0.49 ns early against the registers that it serves.
     - must fix
     - The rule now takes only leaves that reach the clock port through buffers, within 300 um, chosen
       by arrival plus the spare gate's delay against the served registers, and the finishing stage
       holds every spare gate to such a leaf with room within 300 um. The early clock and its hold cost
       are stated in the plan. Trial r5 hung the spare gates on the clock for the tree builder and
       released them after, to keep a leaf with room by each group: the farthest such leaf stayed at
       177 um, and the insertion delay rose by 0.15 ns with twice the hold buffers, so it was dropped.
     - the finishing stage's spare rules; a rehearsal change timed at both corners (the next job)
     - closed: ungated leaves with room pass 31 um from a gate at the median and 297 um at most (release-1.3); release 1.5's change took its leaf by arrival against the new bit's registers at both corners with ``scripts/spare_leaf.tcl`` (change plan, section Clock leaf; release-1.5)
   * - R3
     - The wire cost of 2.9 ps/um leaves out the slower edges. A MUX2 put into the worst control path
       (0.976 ns) cost 0.26 ns from a group 23 and 17 um away and 0.61 ns from one 112 and 102 um away,
       about 4.0 ps/um.
     - should fix
     - The plan gives the measured cost and restates the budget as 0.4 ns against the worst control
       path's slack, keeping the distance of 100 um.
     - the review's timed insertion (run spares-2)
     - closed in the plan text, on the review's figures
   * - R4
     - All 51 AHB slave registers are on ``hclk``, and only two groups lie within 100 um of them, so a
       bus-side change has two spare flops within reach.
     - should fix
     - The spare step adds groups by the ``hclk`` control registers until four lie within reach, at
       least 40 um apart.
     - the spare rules (groups by each listed clock's registers)
     - closed: four groups lie whole within 100 um of the ``hclk`` registers (release-1.3)
   * - R5
     - The packer's output registers have no reset, and the nearest core reset net lay 263 um from
       group 13, so a new bit with reset there found no reset net within reach.
     - should fix
     - Closed by R1's fix: every spare flop is on a reset tree in the base layers.
     - the spare rules
     - closed with R1: every spare flop's reset is on a reset tree (release-1.3)
   * - R6
     - With the spare clock early, hold is lost on the link out of the spare (0.253 to 0.016 ns in shift
       mode at the fast corner), and on the new bit's functional loads, so a change may need both delay
       cells of its group.
     - should fix
     - The plan names the link out of the spare for the hold fix and takes more delay cells from a
       neighbouring group.
     - the change's own hold repair and sign-off (the next job)
     - closed: release 1.5's link out of the spare goes through ``spare_g56_dly_0``, with hold 0.363 ns at the fast corner by the sign-off in both modes (0.343 ns by the stage's own timing), and the sign-off's hold passes (release-1.5)
   * - R7
     - The four-state reset check runs on the RTL and never sees a spare.
     - should fix
     - The plan says that the shift simulation and the gate-level bench runs cover the unused spares'
       tie-offs, and that a change's patched RTL goes through the four-state check.
     - shift simulation, sign-off gatesim
     - closed: shift simulation 16 of 16 with 82 spare flops off the chains, gatesim 24 of 24 (release-1.3)
   * - R8
     - Unused spares have constant outputs, and their flops are unclocked, which the sign-off's
       structure and constrained checks might reject.
     - must check
     - None needed: the sign-off passed structure (7 of 7) and constrained (19 of 19) on trial
       spares-2.
     - sign-off structure and constrained
     - closed: structure 7 of 7, constrained 19 of 19 (spares-2, release-1.3)
   * - R9
     - Nothing writes an updated chain record for a metal-only change.
     - note
     - The plan gives the record to the change's own ECO stage, as the functional ECO wrote its own.
     - shift simulation of the next job
     - closed: release 1.5's stage writes ``8_eco.chains`` with the spare in chain 10, and the shift simulation passes 16 of 16 from it (release-1.5)
   * - R10
     - Small differences: group 30 of spares-2 had five ties, the guide's check text said the gate is on
       a clock where the rules hold it tied.
     - note
     - The text was corrected, and the plan's figures are taken from the release run.
     - reading
     - closed
   * - R11
     - Antenna repair from a group was reasoned only. A diode of more than 0.16 um2 covers each long new
       wire, and a layer jump may find Metal5 taken by the read bus near the classifier.
     - note
     - None in the base. The next job runs the antenna check on its change.
     - sign-off antenna of the next job
     - closed: release 1.5's 22 nets route on Metal2 and Metal3 with no antenna violation, by the router's check and the sign-off's, so no diode or layer jump was needed (release-1.5)

Changes worked through on trial spares-2, timed with the placement estimate on top of the extracted slack
(setup at the slow corner in functional mode):

============================================== ===== ======================================= ===========================================
Change and place                               Group New wire                                Slack before, after
============================================== ===== ======================================= ===========================================
New bit with reset beside ``u_regs.cmd_start`` 62    gate clock 33 um, chain link 11 + 13 um 4.62 to 4.52 ns
Same beside ``u_packer.m_axis_tdata[24]``      13    gate clock 175 um, reset 263 um         shift hold -0.04 ns, 0.20 with a delay cell
Four-input decode at ``u_eob_corr.flush_due``  33    21 to 33 um                             2.94 to 2.59 ns
MUX2 into ``u_classify.run_base[5]``           9     23 and 17 um                            0.98 to 0.72 ns
Same from a group 100 um away                  10    112 and 102 um                          0.98 to 0.37 ns
MUX2 into ``u_ahb_slave.ahb_hrdata[5]``        46    41 and 46 um                            7.77 to 7.49 ns
============================================== ===== ======================================= ===========================================

Release 1.4 changed only the setup repair after the clock tree (release 1.4 record). It builds the same trees
on the same placement, every spare rule held at the same figures (the ungated leaves with room within 296.6
um of every spare gate), and no review was held for it. The changes in the table were not timed again on
release 1.4's layout. Release 1.5's change closed R2, R6, R9 and R11 (OUT_STALL change review).

OUT_STALL change review
-----------------------

Release 1.5's change plan (change plan document) was reviewed before the patch landed, by two reviewers who
had no part in it, against the requirements, the specification's change for ``STATUS.OUT_STALL`` and the
plan with its connection list. Both worked the issue's cases through the plan, and checked the gate mapping
against the RTL and release 1.4's netlist. The first routing trial of the plan (trial eco-t1, built by the
stage scripts before their commit) had already moved the clock leaf and the ``STATUS`` write tap off nets
with Metal4 and Metal5 wires, and both reviews cover the revised plan of commit bfed1ec. One reviewer read
trial eco-t1's layout as well.

What the reviewers ran: an exhaustive comparison of the gate mapping with the RTL expression (5,243,416
cases, and 101,055 cycles of the register against the RTL register, both with deliberately broken versions
that failed), SAT proofs that five of the tapped nets are the functions that the plan names, equivalence
runs of the patched RTL against the changed netlist, the shift simulation on the trial's netlist with the old
and the new chain record, and timing probes of the trial at both corners. Neither reviewer ran the bench or
the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - O1
     - The patch held only the RTL, so no test saw the new bit, and the bench's ``STATUS`` checks under a mask
       of all ones would take a set bit 23 as a fault while its sink holds the output.
     - must fix
     - The bench patch counts the edges at which the bench itself sees ``m_axis_tvalid`` high and
       ``m_axis_tready`` low, judges every read of ``STATUS`` against that count since the last clear, and adds
       the issue's cases (OUT_STALL verification record). The model patch adds the register and its tests.
     - ``make eco_test eco_bench``, the sign-off's bench, gate-level and mutant checks on ``pje_eco``
     - closed: 12 of 12 runs pass on the patched copy, and 11 of 12 fail without the RTL patch
   * - O2
     - ``clknet_leaf_87_clk`` also feeds three tree buffers and four clock gates, so the 39 registers below
       it move when the router rebuilds the leaf. The plan gave no timing for them. On the trial their worst
       fast hold fell from 0.078 to 0.057 ns.
     - should fix
     - The plan gives their arrival and worst slack before and after, and ``scripts/change_timing.tcl`` times
       the registers below every changed clock net.
     - sign-off slack in both modes at every corner, ``make eco_timing``
     - closed: sign-off slack 39 of 39 on the trial and in run release-1.5
   * - O3
     - The plan said the change equals the resynthesized RTL register by register, which nothing had shown,
       and the register is a renamed spare behind a clock gate.
     - should fix
     - The plan leaves the proof to the sign-off's equivalence check, which pairs renamed registers and takes
       clock gates as enables.
     - sign-off equiv and rtl on ``pje_eco``
     - closed: equiv 6 of 6 and rtl 6 of 6 on the trial and in run release-1.5
   * - O4
     - Bit 23 of the ``hclk`` FIFO's entries now reaches a clock gate's enable, where before it fed only data
       inputs, and the sign-off's crossing rule for the FIFO had never judged such a path.
     - should fix
     - None, if the sign-off accepts the path as the listed qualified crossing.
     - sign-off crossings on ``pje_eco``
     - closed: crossings 8 of 8 on the trial and in run release-1.5, with no new entry
   * - O5
     - The leaf ends at 8 loads, the fanout limit, and its rebuilt wire is an ordinary signal wire beside held
       wires, with no crosstalk analysis.
     - note
     - The plan states both. The release's leaves carry no non-default rule either.
     - sign-off electrical
     - closed: electrical 19 of 19 on the trial and in run release-1.5
   * - O6
     - Small differences: three terms in the text against six in the table, 67 um against 66 um, a long wire of
       about 870 um against 843 um routed, two estimates of the spare's clock arrival.
     - note
     - The plan was corrected and names the estimate behind each figure.
     - reading
     - closed

Cases worked without a fault:

* Gate mapping. ``_01415_`` is the packer's ``m_axis_tvalid`` with ``m_axis_tready`` low, inverted,
  ``_16708_`` the taken ``STATUS`` write, ``_24409_`` write data bit 23, ``_06664_`` the local read state over
  all 8 state codes and ``_24595_`` the ``STATUS`` select inverted over all 16 codes (two ``read_select`` flops
  hold their complement). The gate with ``D = event`` gives the RTL's next state, the event winning.
* A write of 1 to bit 23 at an edge with the output held leaves the bit set, a hold one edge earlier is
  cleared by it, one edge later sets it again, and a write of 0 leaves it. One held cycle and long holds set
  it, as does a hold outside an encode pass, which the RTL counts as the issue says.
* The spare flop's reset is the core reset, through the reset tree's test mux, and ``hresetn`` reaches
  neither the flop nor the FIFO pointers.
* A read of ``STATUS`` in the cycle in which the bit sets: the response register takes the value before the
  edge, as the RTL does.
* Scan: the flop and the gate take their test enables from ``scan_en``, so the gate is open in shift, and in
  capture it opens only on an event or a clear. The trial's chain record differs from release 1.4's only by
  the spare in chain 10 (418 to 419 flops). The shift simulation passes 16 of 16 with it and fails 1 of 16
  with release 1.4's record.
* Hold on the scan links: into the spare 0.141 ns and out of it through ``spare_g56_dly_0`` 0.343 ns at the
  fast corner on the trial.
* Ties and fanout: no spare input floats, no tie cell is left without a load or over 8 loads, and no net that
  gains a pin goes over 8.
* The 843 um wire puts 0.17 to 0.18 pF on the BUF2, with a 0.56 ns slew against a limit of 2.507 ns.
* Trial eco-t1 routed the 22 nets on Via1, Metal2, Via2 and Metal3 alone, with no routing or antenna
  violation, and its totals from Metal4 up equal release 1.4's.

Findings R2, R6, R9 and R11 of the spare cell review are closed by this change (release 1.5 record): R2 by
the leaf chosen by arrival at both corners, R6 by the delay cell on the link out of the spare, R9 by the chain
record that the stage writes, and R11 by the antenna check of the change's wires.

Power plan review
-----------------

The release 1.6 power plan (power plan document) was reviewed on main at a9ab410 with the gating RTL applied
and on trial t1's layout, by a reviewer who had no part in the plan (run review-1.6). The reviewer's
comparison benches and phase sweeps ran in a scratch folder and are not committed; the gating tests that
landed are listed in the gating verification record.

===== ========================================== ======== ============================================ ==========================================
Case  Failing case                               Severity Fix                                          Test or run
===== ========================================== ======== ============================================ ==========================================
P1    The crossing entry ``u_write_fifo.entry``   medium   ``from = ["u_write_fifo.g_entry[*].word"]``   sign-off's crossings check on trial t1: 904
      names nothing once the entries are                   in ``signoff/pje.toml``                       unlisted before, all qualified after (run
      ``g_entry[i].word``; 904 crossings                                                                 m16-so1 and review-1.6); closed
      unlisted
P2    S3 counts the 73 registers as never         low      S3 given as 0.24 mW, S4 as 432 sinks; the     the plan's arithmetic; the measured saving
      clocked, but they load in the counting               total stays under the goal                    is in the release record; closed
      passes (13.8% of the run); S4 leaves out
      the 33 new gates on the free tree
P3    The plan's tables don't add up: clock pins  low      The clock pin share is a fit over each        the breakdown's script output; closed
      above a unit's total (``u_write_fifo``),             flop's pins with a negative Q term, so it
      and the windows cover 515 of 593 us                  can exceed a unit's total; the load phase
                                                           before the first pass is listed
P4    The ``scan_en`` default of 0 lets an        low      None: the locked unit benches of              ``scripts/scan_shift.sh`` fails on a gate
      instance leave the test enable                       ``pje_hist`` and of the AHB slave (with the   whose test enable is cut (gating
      unconnected without an error                         FIFO) don't connect ``scan_en``, so the       verification record); open as a weakness
                                                           default holds it low there; ``pje_top``
                                                           connects it
===== ========================================== ======== ============================================ ==========================================

Cases worked without a fault (run review-1.6):

* A flag set in the cycle its group's gate opens: the changed ``pje_hist`` beside release 1.5's, random
  traffic, 300,000 cycles on each of three seeds, ``bin_valid`` compared every cycle. 44,016 to 48,427 such
  writes, no difference; a mutant with the clear left out of the enable fails.
* The clear at a pass start against a set in the same cycle: 166 to 184 such cycles a seed, no difference.
  The clear wins, as before.
* A FIFO write at the edge where its entry's gate opens: 50 phases of ``clk`` against ``hclk`` at clock
  periods of 9.708 and 12.5 ns, against a scoreboard and the old FIFO. 100 of 100 runs pass; an entry index
  off by one fails.
* Reset with the gates closed: 57 to 62 asynchronous resets a seed in mid-traffic, no difference, and the
  four-state reset check passes. A FIFO reset in mid-traffic was not exercised.
* Scan shift through the gated flops: 16 of 16 chains pass, with all 392 gated flops on chains.
* ``hist_rdata`` now differs from release 1.5's outside ``hist_rvalid`` but equals it at every valid cycle,
  and the register file passes it on only then.
* The gate enables on trial t1's extracted layout, one corner a session:

========================================== ========== ========= ========== =========
Gates                                      Slow setup Slow hold Fast setup Fast hold
========================================== ========== ========= ========== =========
16 flag and 4 entry gates (RTL)            6.001 ns   1.425 ns  8.115 ns   0.516 ns
13 gates of the fetch and bypass registers 7.563 ns   0.767 ns  8.683 ns   0.261 ns
========================================== ========== ========= ========== =========

A formal equivalence proof against release 1.5 and the new gates' shift-mode timing were not run in the
review; the sign-off's equivalence check proves the changed netlist against the changed RTL.


Speed grade review
------------------

The speed grade plan (specification, Speed grades) was reviewed with the block buffer's gate split (commit
1a251c1) and the flow's SRAM lead (``flow/lib/plan.tcl``, ``flow/pje/clock.tcl``, ``flow/pje/setup.tcl``),
against trial t2, which was built with both at 120 MHz. The reviewer had no part in the plan. The sign-off's
timing of t2 at both grades and of release 1.6 at 8.333 ns was read endpoint by endpoint. The reviewer's own
OpenSTA run on t2's database and slow-corner extraction, with the sign-off's libraries and ``PJE_GRADE=120``,
gave the SRAM leads and the gate enables and matches the sign-off's figures. The testbench ran on a scratch
clone at ``PERIOD_NS=8.333``, the latency and workload tests ran on the RTL before the split, and
equivalence checking compared the old and new ``pje_block_buf``. Nothing was committed.

===== ============================================== ======== ============================================ ==========================================
Case  Failing case                                   Severity Fix                                          Test or run
===== ============================================== ======== ============================================ ==========================================
G1    ``u_bank7`` leads its read registers by 0.225  medium   Fail the tree stage when a bank leads by     every bank at 0.40 ns or more in the tree
      ns after the tree (moved up 1 branch point)             less than the plan after the hclk delay and  stage's check lines of ``5_cts.log``, and
      and 0.205 ns routed, and ``u_bank0`` by 0.304           detailed placement, and where a move is      the sign-off's worst ``u_bank*.rd_data``
      ns routed, against the planned 0.40 ns, and             refused short of the plan (the log does not  setup slack at 8.333 ns on the rebuilt
      the tree stage goes on. By the plan's budget            say whether by the fanout or the lead        layout
      bank 7 then misses by about 0.03 ns. It passes          limit), give the SRAM's buffer a new branch
      at +0.179 ns (``u_bank7.rd_data[10]``, the              buffer one level up instead of stopping.
      worst setup of the block) only because the              Restate the bank read budget with the access
      sign-off view gives 7.674 ns of derated access          at the real load and slew
      at 4.9 fF and 0.05 ns of clock slew, 0.216 ns
      under the plan's 7.89 ns
G2    The plan says that the tree stage fails an     low      ``flow_fail`` in the final check loop for a  the tree stage run with the limit set
      SRAM that leads by more than 0.70 ns.                   lead above ``sram_lead_limit``               below the code-table SRAM's lead (0.622
      ``clock.tcl`` only adds "more than 0.70 ns                                                           ns) must stop
      early" to its report line, and its move loop
      checks the limit before the hclk delay and
      detailed placement, which moved ``u_bank0`` by
      0.087 ns
G3    The lead limit rests on at least 5.77 ns of    low      Restate the limit's basis from the trial's   the sign-off's worst ``A_MEN`` and
      setup slack into the SRAM inputs at 9.708 ns.           enable path (11 cells, 3.94 ns of data path) ``A_REN`` setup slack at both grades
      In the trial ``u_bank5.u_sram.u_macro/A_REN``
      from ``u_block_buf.read_advance`` has 4.788 ns
      at 9.708 ns and 3.455 ns at 8.333 ns with a
      lead of 0.452 ns, which gives about 3.2 ns at
      the limit, not 3.7 ns. Nothing fails
G4    Outside the seven cases. The trial fails the   medium   Find why the step left these loads on the    the sign-off's electrical check on the
      sign-off's fanout check at every corner and             root, for example because repair added the   rebuilt trial, with 0 pins over the fanout
      mode: ``_24911_/X`` drives 11 pins against the          rebuffers after it ran, and check the root's limit
      limit of 8. It is the root of reset net                 fanout again after each repair
      ``_00906_``, whose tree (3 buffers over 15
      pins) leaves 10 other loads on the root, among
      them two rebuffers. The logs never report the
      new reset-tree step in ``plan.tcl`` taking
      those loads in. Release 1.6 at 8.333 ns had no
      fanout violation
===== ============================================== ======== ============================================ ==========================================

Note that the sign-off run of t2 gives FAIL. Its slack, clock and constraint checks pass, the fanout check of
G4 fails, and its other checks were not run.

Cases worked without a fault:

* Bank read. The plan's sums hold (+1.23 ns at 9.708 ns, -0.107 ns at 8.333 ns with no lead). The worst
  ``u_bankN.rd_data`` setup slack is +0.179 ns at 8.333 ns and +1.512 ns at 9.708 ns. At 8.333 ns 88 of the
  704 read endpoints are within 0.3 ns and none fails. The worst path takes 7.674 ns of access, 0.319 ns of
  setup and 0.063 ns of reconvergence credit, and the branch derates cost about 0.15 ns against the plan's
  0.13 ns. The leads are listed below.
* Address, write data and enables into the early banks. Setup at the slow corner is at least 5.260 ns
  (``A_ADDR``), 4.714 ns (``A_DIN``) and 3.455 ns (``A_REN``, see G3) at 8.333 ns, and 6.593, 6.047 and 4.788 ns
  at 9.708 ns. Hold at the fast corner is the same at both grades, at least 0.058 ns (``u_bank2`` ``A_ADDR[9]``),
  0.051 ns (``u_bank0`` ``A_DIN[47]``, the worst hold of the block) and 0.155 ns (``u_bank1`` ``A_REN``). At
  the fast corner ``u_bank0``'s clock comes 0.043 ns ahead of its write data register, so the lead adds little
  there, and the 0.38 ns hold time of the SRAM sets the margin.
* Flush decision and fill pointer. Only ``pje_block_buf.sv`` changed in ``rtl/`` since release 1.6.
  ``flush_due`` and ``fill`` still load from ``fill + tail_count`` at the same edge, so the decision stays one
  cycle. Worst setup at 8.333 ns is +0.984 ns (``u_classify.run_base_copy[20]``), +1.001 ns
  (``u_eob_corr.u_append_gate``) and +1.098 ns (``u_eob_corr.append_active``), against -0.016 ns on release
  1.6's layout. It is +2.317 ns at 9.708 ns.
* Clock-gate enables at 8.333 ns, slow corner. The 16 ``g_block_group[*].u_block_gate`` have +0.836 ns, the 8
  ``u_skid_gate`` +0.741 ns, the 8 ``u_hold_gate`` +0.783 ns, ``u_eob_corr.u_append_gate`` +1.001 ns,
  ``u_transport_gate`` +3.731 ns and the 180 ``clockgate$_N`` cells +1.260 ns. Release 1.6 had -0.191 ns at
  ``u_skid_gate``. The worst enable hold is +0.176 ns at the fast corner. The split is functionally identical.
  Equivalence checking found the release 1.6 block buffer and the new one equal (registers free, not paired one
  to one, any power-up state, glitches not checked). All 12 runs of the testbench pass at 8.333 ns, and the
  latency and workload logs of the old and new RTL agree line by line (``script_cycles`` 18,357 in both).
* First symbol. The latency test passes at 8.333 ns. ``FIRST_CODE`` is 8 for a first-block symbol at positions
  0 to 31 and 9 at positions 32 to 63, and 14 only for a scan whose first three blocks are empty. The values are
  the same before the split.
* Crossings. Both ``set_max_delay`` bounds are one ``clk`` period, 8.333 ns at 120 MHz, with hold dropped. The
  read pointer is launched in ``clk``, so its bound equals its own period rather than being shorter, but its
  worst arrival uses 1.14 ns (``u_write_fifo.u_read_pointer_sync.stage1[0]``, slack 7.194 ns). The held write
  data has 4.383 ns to spare (``u_write_fifo.g_entry[3].word[41]`` to ``u_regs.sticky[5]``). The minimum reset
  of 50 ns is 6.0 ``clk`` cycles at 120 MHz. ``reset_core``, ``reset_ahb``, ``reset_both`` and ``roundtrip``
  pass at 8.333 ns on seeds 21 to 30 (40 runs, hclk phases from 1.656 to 12.275 ns), with the bench's 50 ns
  resets.
* Scan shift. At 25 MHz the shift mode's worst hold is +0.051 ns at the fast corner and +0.205 ns at the slow
  corner, on the same ``u_bank0`` write data path as in functional mode. The read registers' scan inputs have
  +0.089 ns of hold, and the worst shift setup is +20.843 ns.

The two banks that lead least are the two worst bank reads. Leads are over the mean clock arrival of each SRAM's
read registers at the slow corner. The first two columns are the tree stage's own figures (``5_cts.log``),
after the move and at the end of the stage, and the slacks are the sign-off's.

============================ ===== ============ ====== ================ ================
SRAM                         Move  End of stage Routed Read at 8.333 ns Read at 9.708 ns
============================ ===== ============ ====== ================ ================
``u_bank0``                  0.413 0.326        0.304  +0.200           +1.533
``u_bank1``                  0.457 0.462        0.451  +0.472           +1.805
``u_bank2``                  0.570 0.559        0.543  +0.444           +1.777
``u_bank3``                  0.489 0.489        0.485  +0.484           +1.817
``u_bank4``                  0.476 0.458        0.446  +0.413           +1.746
``u_bank5``                  0.480 0.486        0.452  +0.475           +1.808
``u_bank6``                  0.452 0.452        0.439  +0.402           +1.735
``u_bank7``                  0.225 0.225        0.205  +0.179           +1.512
``u_huff_lookup.u_code_ram`` 0.622 0.622        0.614  +1.065           +2.398
============================ ===== ============ ====== ================ ================

The histogram SRAM has no read registers in the block's netlist and keeps the tree's clock. The scan shift
simulation through the chains and a sweep of every hclk phase were not run.

Closing the findings
~~~~~~~~~~~~~~~~~~~~

G1 and G2 are closed in the tree stage (``flow/pje/clock.tcl``). A net already at the fanout limit is passed
over for the branch point above it, and the stage fails any SRAM whose lead ends the stage outside 0.30 to
0.70 ns. The check was seen to fail on trial t4's placed database twice: with the least lead set to 0.60 ns
all nine SRAMs with read registers failed it, and with the limit set to 0.45 ns the moves stopped short and
the stage failed SRAMs at about 0.20 ns (``u_bank0``, 2 and 4 among them). On trial t4 every SRAM leads by 0.42 to 0.53 ns at the end of the stage. The bank read budget
now gives the access at the real load (specification, Speed grades).

G3 is closed in the plan, which now takes the lead limit's basis from the read enable's 3.46 ns on trial t2.

G4 was found on trial t2 and closed in trial t3, before this review reported: a reset tree now takes the root
net's other loads when they and the tree's top would pass the fanout limit, and the sign-off's electrical
check passed at both grades on t3 and t4.

Reset-domain review
-------------------

The reset plan of release 1.8 (specification, Clocks, resets and modes; interface document, Resets; the
functional constraints' reset section) was reviewed on paper by a reviewer with no part in it, who read only
the requirements and those texts and worked the cases below edge by edge at both grades (run review-1.8).
Findings 1, 3 and 9 describe registers that the text left open, and the RTL already does what the fix asks
except where the closure says otherwise.

===== ============================================== ======== ============================================ ==========================================
Case  Failing case                                   Severity Fix                                          Test or run
===== ============================================== ======== ============================================ ==========================================
D1    The plan did not say which sampled reset       high     A table of which reset clears which          closed in the plan; the host bench's
      clears which ``hclk`` register. Read as                 register; ``hresetn`` alone leaves the       reset sweeps and the top bench's
      written, ``hresetn`` alone would clear the              queue's pointers and the request, and the    ``reset_ahb`` run (writes performed once,
      queue's pointers (stale writes replayed) and            next read waits for an outstanding one       reads after an AHB reset return their own
      the request (a new read answered with the                                                            data)
      old read's data), and the sampled ``rst_n``
      would idle the state machine at E (no second
      ERROR cycle)
D2    ``hresetn`` falls 0.3 ns before e1 while a     high     Stage each write and push it two edges       closed in release 1.9: the write queue
      write waits behind a full queue. G is e3, so            later only if the sampled reset shows the    commits each write two edges after its
      a data phase that ends at e1 or e2 is pushed            pin high at its last edge                    push, if the sampled reset shows the pin
      with whatever ``ahb_hwdata`` the master in                                                           high, and drops the rest; the host
      reset drives                                                                                         bench's and the top bench's sweeps of
                                                                                                           writes cut by ``hresetn``
D3    The capture's valid bit has no reset: at       high     Clear the valid bit asynchronously           (a) no fault: the stated rule, defined
      power-up with ``ahb_hready`` taken from this            from the pin and the second stage            after the first edge with ``ahb_hready``
      block alone it stays unknown; a transfer                                                             high; the four-state check's bus gives it.
      waiting with ``ahb_hreadyout`` low when the                                                          (b) no fault: a transfer captured before
      AHB reset comes is served again after H                                                              G has ``capture_in_reset`` low, so
                                                                                                           ``ahb_hreadyout`` rises in reset and the
                                                                                                           next capture replaces it (host bench,
                                                                                                           sweeps over waiting writes and reads)
D4    E, F, G and H were defined at the pins,        high     Count the edges at the first stage, give     closed in the interface (Resets) and the
      while up to 6.3 ns of wire is allowed before            the pin's delay to it, and move an edge by   integration notes (the delay of run
      the first stage, and rises were not covered             one for a pin that changes within it         release-1.8)
D5    The queue can show full two cycles before E,   medium   State the outcome                            closed in the interface
      not one, when the read pointer's clear and
      the sampled ``rst_n`` take different edges
D6    ``rst_n``'s input delay is on ``clk`` while    medium   Check the bound from ``rst_n`` to the        no fault: the constraints set no clock
      its ``hclk`` stage is an ``hclk`` endpoint;             ``hclk`` stage                               groups, and the sign-off's constrained
      with asynchronous clock groups the bound                                                             and exceptions checks pass (run
      would be dropped                                                                                     release-1.8)
D7    The core's entry into reset passes the         medium   Restate the reason to cover the first        closed in the constraints' reasons; the
      synchronizer's clear arc, which the timer               stages only                                  clear arc stays untimed, as before
      does not time, so "the core enters reset
      within one cycle" is not checked
D8    The read handshake's response data (no         medium   Show that the reset cannot enable its load   no fault: closed in the plan's text (the
      reset) is sampled in ``hclk``, and ``rst_n``                                                         load needs the busy state and the
      reaches its load enable                                                                              register file's done term, both 0 in the
                                                                                                           acknowledge state before and after the
                                                                                                           reset)
D9    Test mode: a transfer captured before the      medium   State it                                     closed in the plan; the hclk
      clocks stop is served after the reset; the                                                           synchronizers are cleared from the pins
      ``hclk`` synchronizers keep old values                                                               in test mode (``clear_n``), the top
                                                                                                           bench's two test-mode resets
D10   ``ahb_hresp`` in the AHB reset not stated      medium   State it                                     closed in the interface
D11   The minimum length's derivation used the       low      Derive it from when E and G come and when    closed in the plan
      release latencies                                       the core leaves reset
D12   Wording: "two stages" for both resets, "never  low      Reword                                       closed in the plan, the interface and the
      reaches the other domain" true only in                                                               constraints
      functional mode, "bound its wire"
===== ============================================== ======== ============================================ ==========================================

Cases worked without a fault: the response sequence of a waiting write or read hit by ``rst_n`` (wait, then
the two ERROR cycles, never a one-cycle ERROR); a write ending at E-1, E and E+1; the 50 ns ``rst_n`` with a
late first stage (E exists, the queue's ``hclk`` side is reset at least 14 ns before the core leaves reset);
F and the first push after it; a Gray read pointer cleared several bits at once; both resets in either order;
the core side in test mode; the core outputs at power-up; the minimum length.
