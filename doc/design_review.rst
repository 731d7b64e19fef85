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
