# IGNIMBRITE-PJE

IGNIMBRITE-PJE is the progressive JPEG preview encoder of a printer SoC. It stores one 160x120 image
of quantized DCT coefficients, 4:2:0, received on a 64-bit AXI4-Stream, and codes it scan by scan
into the entropy-coded segments of a progressive JPEG stream under a script that firmware loads over
AHB-Lite. It examines 32 coefficients and emits one symbol a cycle, and gives firmware a histogram
of every scan's symbols to build the code tables from. The block is implemented flat on IHP SG13G2
with ten SRAM macros, and one layout signs off at two speed grades of its core clock, 103 MHz and
120 MHz.

## Release 1.9

Release 1.9 repairs two defects of release 1.8 in one change of the RTL, synthesis and flow, laid out once by
the full flow and signed off again at both speed grades on release 1.8's outline, pins, SRAM places and supply
grid.

- A write whose data phase ended at the first or second `hclk` edge with `hresetn` already low was performed
  with whatever `ahb_hwdata` carried, which a master in reset no longer drives (design review, D2).
- Synthesis folded the `scan_mode` bypass of the AHB reset's synchronizer into the AHB slave's output gates,
  so the timing models read the setup of `hresetn` up to 1.8 ns longer than the block and carried arcs from
  `hresetn` to `ahb_hreadyout` and `ahb_hresp`; the views check missed 3 of 69 quantities at each grade.

The write queue now passes each write to the core two `hclk` edges after its push, when the AHB reset's
synchronizer shows the pin as it was at the push, and drops every write not yet passed on at an edge with the
sampled reset low. A write whose data phase ends at or after the first `hclk` edge with `hresetn` low is
therefore never performed, and posted writes reach the core two `hclk` cycles later (interface document,
Resets and Requests that meet). The reset synchronizer builds its bypass from a library multiplexer and gate,
which the timer drops with `scan_mode` low. The new netlist needed three flow changes and one synthesis
exception to close, each at a cause read in the paths (release 1.9 record): the tree stage clocks the SRAMs
ahead through tap buffers at the branch points instead of hanging them on the trunk, the repair round on the
global routes fixes slew before setup, and synthesis keeps the enable multiplexers of the classifier's fanout
copies and the sequencer's configuration, which behind small clock gates launched the worst paths late.

![Finished layout](doc/layout.png)

The finished layout of run `release-1.9` (`make doc/layout.png`).

Its build commit is ef0a323, from which run `release-1.9` was made, and its release commit is 417f618, which
adds the run's figures of both configurations to `runs/signoff.csv` with the record and these notes. The
commits, in order (release 1.9 record, Commits):

- The tests first, each seen to fail on release 1.8's RTL (51ce98d): the top bench's write-cut trials in
  `reset_ahb` with the reset rule from G-2 and the write latency from the second `hclk` edge (2f5bb89, d2d93d0;
  all 13 writes that ended at G-2 or G-1 stored the bus data), and the host bench's sweep with a master that
  drives other data in reset (0e5eabf, after the repair whose port it wires; 113 to 121 errors a seed).
- The repair: the write queue's commit (1d80373), and the bypass cells with their simulation models in `rtl/`
  (e8a9573; a `SYNTHESIS` switch before it, 8d10bdd, failed the sign-off's design check).
- Synthesis: the enable multiplexers of the classifier's copies and the sequencer's configuration kept
  (5fd4d57). The flow: the tree stage's SRAM taps, read registers through buffers and the repair round's order
  (99de6c6). The sign-off configurations lose the bypass crossing, which no longer exists (ef0a323).
- The documents (0f7da98, c0ce50a): the interface's Resets and write latency, the specification's write queue
  and bypass, review finding D2 closed, and the guides.

**Signed off:** run `release-1.9`, a clean clone of ef0a323 built with `make signoff SIGNOFF_FLAGS=--record
THREADS=4`, gave `SIGNOFF PASS pje_120: 29 passed`; its `pje` run was refused, since the folder held files of
a sign-off process that had outlived the kill of an earlier start, and `signoff run signoff/pje.toml --record`
alone in the same clone gave `SIGNOFF PASS pje: 29 passed` (release 1.9 record, The release run). `signoff run
--release` on each configuration in the same clone then gave `SIGNOFF PASS pje: 30 passed` (12.3 minutes)
and `SIGNOFF PASS pje_120: 30 passed` (13.0 minutes) with the release bars (excerpts in
`runs/release-1.9-make.txt` and `runs/release-1.9.txt`). Power is 8.692 mW at 103 MHz (goal at most 9.0) and
9.838 mW at 120 MHz (goal at most 10.2), and the cell area 768,756 um2 (goal at most 775,000). The views check
passes at both grades (0 misses of 69 quantities a grade, closest 45.0 ps). The new tests pass on the repair
(host bench at seeds 1 to 4, top bench 12 of 12 runs), and the project's other checks pass: the four-state reset
check, the shift simulation through all 16 chains with the 76 spare flops off them, the slack correlation at
placement and after the tree (0.087 and 0.135 ns against 0.250 ns), the flow's own final timing at both
corners and grades, the floorplan check and the base comparison against release 1.8's final DEF. CI passed on
the build commit (run `ci-33`, 9 minutes 58 seconds) and on the release commit (run `ci-34`, 7 minutes 16
seconds).

The metal-only stage (`flow/eco.mk` and its scripts) stays in the tree, outside `make signoff` and CI, and
release 1.5's change through it builds from 2bc7331 (Release 1.5).

**Open:** the wire-delay correlation (19.7% on the worst layer against 90%) stays in `signoff/pending`, so `make
signoff` ends with status 1 on it. Known weaknesses lists the rest, among them the cell models in `rtl/` and the
`pass_start` proof, which finds a counterexample on release 1.8's RTL as on this one.

### Release 1.9 against release 1.8

| Figure | Release 1.8 | Release 1.9 | Run |
|---|---|---|---|
| Sign-off at 103 MHz (`pje`) | SIGNOFF PASS, and with the release bars | SIGNOFF PASS, and with the release bars | release-1.8, release-1.9 |
| Sign-off at 120 MHz (`pje_120`) | SIGNOFF PASS, and with the release bars | SIGNOFF PASS, and with the release bars | release-1.8, release-1.9 |
| Worst setup slack, sign-off (func, slow) | +1.666 ns at 103 MHz, +0.333 ns at 120 MHz | +1.645 ns at 103 MHz, +0.312 ns at 120 MHz | release-1.8, release-1.9 |
| Worst hold slack, sign-off (fast) | +0.047 ns | +0.031 ns at both grades | release-1.8, release-1.9 |
| Flow's own final timing at 8.333 ns (kit's views 0.1.4) | slow +0.320 / +0.096 ns, fast +3.278 / +0.032 ns | slow +0.292 / +0.131 ns, fast +3.226 / +0.034 ns | release-1.8, release-1.9 (`make measures`) |
| Power, bench workload, typical | 8.235 mW at 103 MHz, 9.306 mW at 120 MHz | 8.692 mW at 103 MHz, 9.838 mW at 120 MHz | release-1.8, release-1.9 |
| Clock power, bench workload, typical | 3.606 mW at 103 MHz | 3.933 mW at 103 MHz | release-1.8, release-1.9 |
| Standard-cell area without fill | 763,922 um2 | 768,756 um2 (goal 775,000) | release-1.8, release-1.9 |
| Cells at synthesis (sign-off's count) | 31,393 | 31,118 | release-1.8, release-1.9 |
| Wire length | 3,529,390 um | 3,550,511 um | release-1.8, release-1.9 |
| Slack correlation, worst optimism at placement and after the tree | 0.099, 0.103 ns | 0.087, 0.135 ns (limit 0.250) | release-1.8, release-1.9 |
| Wire-delay correlation, worst layer | 21.7% within 10% | 19.7% within 10% (**missed**, target 90%) | release-1.8, release-1.9 |
| Coverage, lines and branches | 99.31%, 98.25% | 99.32%, 98.25% at both grades | release-1.8, release-1.9 |
| Mutants, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | release-1.8, release-1.9 |
| Static drop, VDD and VSS | 0.050%, 0.054% at 103 MHz | 0.055%, 0.058% at 103 MHz; 0.055%, 0.058% at 120 MHz | release-1.8, release-1.9 |
| Views check | 3 misses of 69 a grade, all on `hresetn` | 0 misses of 69 a grade, closest 45.0 ps | release-1.8, release-1.9 |
| Clock tree spread of register arrivals after the tree stage | 0.182 ns | 0.146 ns (goal 0.20) | release-1.8, release-1.9 (tree stage log) |
| Reset pin to its first stage in `hclk`, slow / fast | `rst_n` 0.943 / 0.419 ns, `hresetn` 0.465 / 0.194 ns | `rst_n` 0.823 / 0.369 ns, `hresetn` 0.694 / 0.307 ns | release-1.8, release-1.9 |
| Spare groups | 85, gates within 340.1 um of an ungated leaf with room | 76, within 327.6 um (limit 350) | release-1.8, release-1.9 |
| Script cycles, ten scans | 18,357 | 18,357 | release-1.8, release-1.9 |

Power rose by 0.457 mW at 103 MHz, 0.327 mW of it in the clock. The 51 registers that synthesis no longer gates
are clocked in every cycle, and the tree is a new one with the SRAMs' taps and pads; how the rise splits between
them was not measured. Both grades stay within their goals.
The release record (`runs/release_1_9.rst`) gives the defects and their fixes, the tests before and after, the
trials and the release run.

## Release 1.8

Release 1.8 repairs three defects of release 1.7's RTL in one change of the RTL, constraints and flow, laid
out once by the full flow and signed off again at both speed grades on release 1.7's outline, pins, SRAM places
and supply grid.

- An AHB reset alone could split a queued register write: `hresetn` cleared the write queue's push and the
  read request through an asynchronous term, so a fall just before an `hclk` edge could reach the queue's
  pointers and entry gates on different sides of the edge and replay, drop or corrupt a write.
- A core reset alone changed `ahb_hreadyout`, `ahb_hresp` and the AHB slave's next state between `hclk`
  edges, and cleared the `hclk` side of both crossings there, so the bus could sample a changing response.
- `START` taken on an invalid entry 0 left `BUSY_CYCLES` at the last script's count.

The AHB side now samples both resets in `hclk` (two stages for the assertion, three for the release of
`rst_n`), and resets the slave, the queue's `hclk` side and the request side synchronously with them, so no
reset reaches the bus, the queue's push, the read request or a register of the other domain between `hclk`
edges. In test mode both pins still clear those registers directly. `BUSY_CYCLES` is cleared by every `START`
taken with a `SCRIPT_LEN` of 1 to 12. The interface document states E and G at the third `hclk` edge with
the reset low, where the block acts, with every outcome around them; the specification's reset plan was
reviewed again (design review, Reset-domain review). The documents also take the statements and gaps of the
documents' issue (the read's wait from the crossing, write latency as edges, and eleven more).

Release 1.8's layout picture is `doc/layout.png` at its release commit.

Its build commit is 0b8e9f0, from which run `release-1.8` was made, and its release commit is 9159df6, which
adds the run's figures of both configurations to `runs/signoff.csv` with the record and these notes. The
commits, in order (release 1.8 record, Commits):

- The tests first, each seen to fail on release 1.7's RTL (f04b41a): the host bench's check that a reset
  falling between `hclk` edges changes nothing the bus, the queue or the crossing samples before the next edge
  (c943839; 293 falls failed it), and the top bench's `START` cases of `BUSY_CYCLES` in `dc_single`
  (c33fbcb; two cases failed).
- The repair (6d403b0): the RTL, the reset windows of both benches restated, the constraints' reasons and the
  reset crossings' reasons; then the testbench guide (efabd0f).
- The flow: the spare clock reach of 350 um (5105724; the new layout put one spare gate 333 um from an
  ungated leaf with room); the reset ports unclocked in the layout's constraints as before, the flow's endpoint
  check taking a path-delay bound as a constraint, and the scan bypass crossing listed (ed697d9); each reset
  pin's delay to its first stage in the measures (0b8e9f0).
- The documents (8850a8a): the interface's Resets, the specification's reset plan and the review.

**Signed off:** run `release-1.8`, a clean clone of 0b8e9f0 built with `make signoff SIGNOFF_FLAGS=--record
THREADS=4` (104 minutes), gave `SIGNOFF PASS pje` and `SIGNOFF PASS pje_120` (29 passed each), and `signoff
run --release` on each configuration in the same clone gave `SIGNOFF PASS pje: 30 passed` (11.2 minutes) and `SIGNOFF PASS pje_120: 30 passed` (9.9 minutes)
with the release bars (excerpts in
`runs/release-1.8-make.txt` and `runs/release-1.8.txt`). Power is 8.235 mW at 103 MHz (goal at most 9.0) and
9.306 mW at 120 MHz (goal at most 10.2), and the cell area 763,922 um2 (goal at most 775,000). The new tests
pass on the repair (host bench at seeds 1 to 4, top bench 12 of 12 runs), and the project's other checks pass:
the four-state reset check, the shift simulation through all 16 chains with the 85 spare flops off them, the
slack correlation at placement and after the tree (0.099 and 0.103 ns against 0.250 ns), the flow's own final
timing at both corners and grades, the floorplan check and the base comparison against release 1.7's final
DEF. CI passed on the build commit (run `ci-30`, 10 minutes 51 seconds) and on the release commit (run `ci-31`, 7 minutes 6 seconds).

**Open:** two of the project's own checks miss. The views check finds 3 of 69 quantities out at each grade, all on
`hresetn`: the block's worst path from `hresetn` to an `hclk` endpoint now runs through the scan bypass of its
synchronizer to `ahb_hresp`, a path that functional mode never sensitizes, and the timing model gives it 1.8 ns
(slow) longer than the block, about the `hclk` insertion delay (Known weaknesses). The wire-delay correlation
(21.7% on the worst layer against 90%) stays in `signoff/pending`, so `make signoff` ends with status 1 on
those two. Known weaknesses lists the rest, among them a write that ends between the fall of `hresetn` and G,
which is performed with the bus's data (review finding D2).

### Release 1.8 against release 1.7

| Figure | Release 1.7 | Release 1.8 | Run |
|---|---|---|---|
| Sign-off at 103 MHz (`pje`) | SIGNOFF PASS, and with the release bars | SIGNOFF PASS, and with the release bars | release-1.7, release-1.8 |
| Sign-off at 120 MHz (`pje_120`) | SIGNOFF PASS, and with the release bars | SIGNOFF PASS, and with the release bars | release-1.7, release-1.8 |
| Worst setup slack, sign-off (func, slow) | +1.654 ns at 103 MHz, +0.321 ns at 120 MHz | +1.666 ns at 103 MHz, +0.333 ns at 120 MHz | release-1.7, release-1.8 |
| Worst hold slack, sign-off (fast) | +0.046 ns | +0.047 ns at both grades | release-1.7, release-1.8 |
| Flow's own final timing at 8.333 ns (kit's views 0.1.4) | slow +0.293 / +0.123 ns, fast +3.229 / +0.033 ns (setup / hold) | slow +0.320 / +0.096 ns, fast +3.278 / +0.032 ns | release-1.7, release-1.8 (`make measures`) |
| Power, bench workload, typical | 8.247 mW at 103 MHz, 9.332 mW at 120 MHz | 8.235 mW at 103 MHz, 9.306 mW at 120 MHz | release-1.7, release-1.8 |
| Standard-cell area without fill | 758,499 um2 | 763,922 um2 (goal 775,000) | release-1.7, release-1.8 |
| Cells at synthesis (sign-off's count) | 30,821 | 31,393 | release-1.7, release-1.8 |
| Wire length | 3,468,282 um | 3,529,390 um | release-1.7, release-1.8 |
| Slack correlation, worst optimism at placement and after the tree | -0.031, -0.013 ns | 0.099, 0.103 ns (limit 0.250) | release-1.7, release-1.8 |
| Wire-delay correlation, worst layer | 16.1% within 10% | 21.7% within 10% (**missed**, target 90%) | release-1.7, release-1.8 |
| Coverage, lines and branches | 99.92%, 98.82% (99.69%, 98.63% at 120 MHz) | 99.31%, 98.25% at both grades | release-1.7, release-1.8 |
| Mutants, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | release-1.7, release-1.8 |
| Static drop, VDD and VSS | 0.035%, 0.035% | 0.050%, 0.054% at 103 MHz; 0.058%, 0.054% at 120 MHz | release-1.7, release-1.8 |
| Views check | 0 misses of 69 a grade, closest 40.0 ps | 3 misses of 69 a grade, all on `hresetn` (**missed**, -1.480 ns) | release-1.7, release-1.8 |
| Reset pin to its first stage in `hclk`, slow / fast | not measured | `rst_n` 0.943 / 0.419 ns, `hresetn` 0.465 / 0.194 ns | release-1.8 |
| Spare groups | 78 | 85, gates within 340.1 um of an ungated leaf with room (limit 350) | release-1.7, release-1.8 |
| Script cycles, ten scans | 18,357 | 18,357 | release-1.7, release-1.8 |

The release record (`runs/release_1_8.rst`) gives the defects and their fixes, the tests before and after, the
trials and the release run.

## Release 1.7

Release 1.7 is one new layout of the block, closed at 120 MHz (8.333 ns) and signed off at both speed grades of
`clk`: `signoff/pje.toml` at 103 MHz and `signoff/pje_120.toml` at 120 MHz. `hclk` stays at 80 MHz, shift
mode at 25 MHz, and every port budget keeps its absolute figure. The layout keeps release 1.6's outline, pins,
SRAM places and supply grid (`scripts/compare_base.py --new-spares` against release 1.6's final DEF). The speed
grade plan (specification, Speed grades) timed release 1.6 at 8.333 ns by class and found the time in two
places, which release 1.7 fixes at their cause:

- The bank read leaves -0.107 ns at 8.333 ns with the SRAM and its read registers clocked together. The tree
  stage now clocks each SRAM 0.40 ns ahead of its read registers by moving the SRAM's own clock buffer up the
  tree, and fails an SRAM whose lead ends outside 0.30 to 0.70 ns (clock tree guide).
- The block buffer's clock gates over its block register (847 registers) and its skid and holding slots (419
  each) sat 1.32 and 1.10 ns ahead of their registers, and their enables come from the classifier's decision
  in the same cycle. The RTL now splits them into 16, 8 and 8 gates on the same enables, each about 0.65 ns
  ahead. No cycle changed.

The flush decision and the classifier's other paths met after synthesis at the grade's period, so their RTL
is unchanged. The stage margins were derived again at 8.333 ns (flow guide), the slack correlation takes its
limit from the period (3%, 0.250 ns), and the hand-off views are written at both grades (integration notes).

Release 1.7's layout picture is `doc/layout.png` at its release commit.

Its build commit is 67d3588, from which run `release-1.7` was made, and its release commit is 97c6c70, which
adds the run's figures of both configurations to `runs/signoff.csv` with the record and these notes; the
commit after it only names the release commit and its CI run here and in the runs table.
The commits, in order (release 1.7 record, Commits):

- The lock step (61d7cb8): the lock's 120 MHz limits, `signoff/pje_120.toml`, the grade in the functional
  constraints (`PJE_GRADE`), both configurations in `make signoff`, `early` and CI.
- The grade plan (d67060d), before any flow change, then the RTL (1a251c1), the views at both grades
  (aeabaef), the SRAM lead and a reset tree fix (fd442f1), the route length study and the ECO stage's
  buffers sized by timing (9dadc87, 43e147b), the stage margins (c9f5a42), the review's closures (8b2dd76)
  and the flow's own final timing in the measures (85c8406).

**Signed off:** run `release-1.7`, a clean clone of 67d3588 built with `make signoff SIGNOFF_FLAGS=--record
THREADS=4`, gave `SIGNOFF PASS pje` and `SIGNOFF PASS pje_120` (29 passed each), and `signoff run --release`
on each configuration in the same clone gave `SIGNOFF PASS pje: 30 passed` and `SIGNOFF PASS pje_120: 30
passed` with the release bars (excerpts in `runs/release-1.7-make.txt` and `runs/release-1.7.txt`). Power is
8.247 mW at 103 MHz (goal at most 9.0) and 9.332 mW at 120 MHz (goal at most 10.2), and the cell area 758,499
um2 (goal at most 775,000); the goals check passes all of them at both grades. The project's own checks pass:
the four-state reset check, the shift simulation through all 16 chains with the 78 spare flops off them, the
slack correlation at placement and after the tree in both modes (-0.031 and -0.013 ns against 0.250 ns), the
flow's own final timing at both corners and grades, the floorplan check, the views check at both grades and
the base comparison against release 1.6's final DEF. CI passed on the build commit (run `ci-27`, 7 minutes 33
seconds) and on the release commit (run `ci-28`, 8 minutes 28 seconds).

**Open:** the wire-delay correlation (16.1% on the worst layer against 90%) stays in `signoff/pending`, so
`make signoff` ends with status 1 on that row alone. The flow closes on the kit's cell views (0.1.4), the
sign-off reads the open flow's copy (0.1.3); both are given below. Known weaknesses lists the rest.

### Release 1.7 against release 1.6

| Figure | Release 1.6 | Release 1.7 | Run |
|---|---|---|---|
| Sign-off at 103 MHz (`pje`) | SIGNOFF PASS, and with the release bars | SIGNOFF PASS, and with the release bars | release-1.6, release-1.7 |
| Sign-off at 120 MHz (`pje_120`) | not closed: setup -0.191 ns at 8.333 ns | SIGNOFF PASS, and with the release bars | r16-120, release-1.7 |
| Worst setup slack, sign-off (func, slow) | +1.142 ns at 103 MHz | +1.654 ns at 103 MHz, +0.321 ns at 120 MHz | release-1.6, release-1.7 |
| Worst hold slack, sign-off (fast) | +0.043 ns | +0.046 ns at both grades | release-1.6, release-1.7 |
| Flow's own final timing at 8.333 ns (kit's views 0.1.4) | slow setup -0.609 ns | slow setup +0.293 ns, hold +0.123 ns; fast setup +3.229 ns, hold +0.033 ns | r16-120, release-1.7 (`make measures`) |
| Power, bench workload, typical | 8.136 mW at 103 MHz (goal 9.0) | 8.247 mW at 103 MHz (goal 9.0), 9.332 mW at 120 MHz (goal 10.2) | release-1.6, release-1.7 |
| Standard-cell area without fill | 761,549 um2 (goal 762,000) | 758,499 um2 (goal 775,000) | release-1.6, release-1.7 |
| Cells at synthesis (sign-off's count) | 30,785 | 30,821 | release-1.6, release-1.7 |
| Wire length | 3,720,110 um | 3,468,282 um | release-1.6, release-1.7 |
| Slack correlation, worst optimism at placement and after the tree | 0.134, 0.133 ns (limit 0.291) | -0.031 ns at placement, -0.013 ns after the tree (pessimistic, both modes) (limit 0.250) | release-1.6, release-1.7 |
| Wire-delay correlation, worst layer | 21.4% within 10% | 16.1% within 10% (**missed**, target 90%) | release-1.6, release-1.7 |
| SRAM clocks ahead of their read registers (tree stage) | 0.02 to 0.15 ns | 0.42 to 0.53 ns | release-1.6, release-1.7 |
| Mutants, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 in control | release-1.6, release-1.7 |
| Spare groups | 87, none in use | 78, none in use | release-1.6, release-1.7 |
| Scan chains, shift simulation | 16 of 16 | 16 of 16 | release-1.6, release-1.7 |
| Hand-off views against the block | 0 misses at 103 MHz, closest 47.9 ps inside | 0 misses of 69 timing quantities at each grade and the abstract's pins; closest 40.0 ps inside | release-1.6, release-1.7 |

The release record (`runs/release_1_7.rst`) gives the grade plan's classes before and after, the trials, the
release run and what failed on the way; excerpts of the runs are in `runs/release-1.7-make.txt` and
`runs/release-1.7.txt`.

## Release 1.6

Release 1.6 is a new base layout of the block that draws 22% less power than release 1.5: 8.136 mW on the
bench workload at the typical corner, against 10.453 mW and the goal of 9.0 mW. It keeps release 1.4's
outline, pins, SRAM places and supply grid, holds release 1.5's `STATUS.OUT_STALL` in its sources and gates
the clocks that the power breakdown found running idle (power plan document):

- The 256 histogram flags (`u_hist.bin_valid`), which synthesis builds as plain flops with the enable folded
  into their logic, behind 16 clock gates that `pje_hist` instantiates, one a group of 16 bins.
- The write FIFO's entries, behind 4 gates on `hclk` in `pje_cdc_fifo`, one an entry.
- The histogram's fetch and bypass registers, which now load only behind a valid read or write, so that
  synthesis gates them.

The gates take `scan_en` on their test enable. 97.0% of the flops now sit behind a gate (90.0% before).

Release 1.6's layout picture is `doc/layout.png` at its release commit.

Its build commit is 63b7966, from which run `release-1.6` was made, and its release commit is ad347af, which adds
the run's figures to `runs/signoff.csv` with the record and these notes; the commit after it only names the
release commit and its CI run here and in the runs table. Release 1.6 builds from ad347af. The commits, in
order:

- Release 1.5 folded into the sources (55d2326): the RTL, model and bench patches of `eco/`, with the register
  file's unit bench. `eco/`, the change's sign-off configuration and its make rules left main; release 1.5
  builds from 2bc7331.
- The power plan (a9ab410) with release 1.5's breakdown by class, unit, pass and pause, the gating RTL
  (a9a8ca2), and the plan's review with the crossing entry of the FIFO renamed and the goal of 9.0 mW (017b875).
- The gating tests (e2dca49, a94f912, 1d447d0): a unit bench of the new gates, and a mutant script that catches
  13 of 13 mutants of the gates and load enables (gating verification record).
- The metal-only stage's timing traced (d1f511d, tools in 39987be): the stage read the kit's cell views,
  whose input pins carry capacitance ranges, where the sign-off reads the open flow's, and its own extraction.
  The stage now times with the sign-off's inputs, and all seven endpoints of release 1.5's change lie within
  12 ps of the sign-off at both corners (record "The metal-only stage's timing against the sign-off's").
- Small items: the mask comparison takes its layers by name from the kit's layer map and fails on a held
  layer that the release's GDS lacks (5abdd70), the testbench notes describe the `OUT_STALL` tests
  (da0f683), and `scripts/compare_base.py --new-spares` (8f05e45).
- The ECO stage sizes each buffer of its slew repair for the load it drives (63b7966, the build commit). On
  the first layout a weak buffer on a long net, put in after the tree stage had timed the net, left the
  estimate after the tree 0.424 ns optimistic on two endpoints; with one buffer resized (38 um2) it is
  0.133 ns (trial t4, release 1.6 record).

**Signed off:** run `release-1.6`, a clean clone of 63b7966 built with `make signoff SIGNOFF_FLAGS=--record
THREADS=4`, gave `SIGNOFF PASS pje` (29 passed), and `signoff run signoff/pje.toml --release` in the same clone
gave `SIGNOFF PASS pje: 30 passed` with the release bars (excerpts in `runs/release-1.6-make.txt` and
`runs/release-1.6.txt`). Power is 8.136 mW against the goal of at most 9.0 mW and the cell area 761,549 um2
against at most 762,000 um2; the sign-off's goals check passes both. The project's own checks pass: the
four-state reset check, the shift simulation through all 16 chains with the 87 spare flops off them, the
slack correlation at placement and after the tree in both modes (0.134 and 0.133 ns against 0.291 ns), the
floorplan check, the views check, and the base comparison against release 1.4's final DEF (`scripts/compare_base.py
--new-spares`, run `r14-base`). CI passed on the build commit (run `ci-23`) and on the release commit (run `ci-24`, 7 minutes
11 seconds).

**Open:** the wire-delay correlation (21.4% on the worst layer against 90%) stays in `signoff/pending`, so
`make signoff` ends with status 1 on that row alone, as in releases 1.4 and 1.5. The flow builds on the kit's
cell views while the sign-off reads the open flow's copy, and release 1.2's 0.67 ns in its ECO timing was not
rebuilt and traced (Known weaknesses).

### Release 1.6 against release 1.5

| Figure | Release 1.5 | Release 1.6 | Run |
|---|---|---|---|
| Sign-off of `pje` | SIGNOFF PASS (release 1.4's layout) | SIGNOFF PASS, and with the release bars | release-1.5, release-1.6 |
| Base layers, places | release 1.4's | new; outline, pins, grid, SRAM places release 1.4's | release-1.6 |
| Power, bench workload, typical | 10.453 mW | 8.136 mW (goal: at most 9.0) | release-1.5, release-1.6 |
| Power in the pauses before an encode pass (pass power method) | 7.25 mW | 5.82 mW | breakdown-1.5, release-1.6 |
| Standard-cell area without fill | 761,152 um2 | 761,549 um2 (goal: at most 762,000) | release-1.5, release-1.6 |
| Flops behind a clock gate | 5,907 of 6,566 (90.0%) | 6,377 of 6,572 (97.0%) | breakdown-1.5, release-1.6 |
| Cells at synthesis (sign-off's count) | 31,133 (patched RTL) | 30,785 | release-1.5, release-1.6 |
| Worst setup slack (func, slow) | +0.932 ns | +1.142 ns | release-1.5, release-1.6 |
| Worst hold slack (fast) | +0.048 ns | +0.043 ns | release-1.5, release-1.6 |
| Spare groups | 82, 10 cells of two groups in use | 87, none in use | release-1.5, release-1.6 |
| Scan chains, shift simulation | 16 of 16 | 16 of 16 | release-1.5, release-1.6 |
| Slack correlation, worst optimism at placement and after the tree | 0.019, -0.002 ns (release 1.4's layout) | 0.134, 0.133 ns, both modes (limit 0.291 ns) | release-1.4, release-1.6 |
| Wire-delay correlation, worst layer | 21.3% within 10% | 21.4% within 10% (**missed**, target 90%) | release-1.5, release-1.6 |
| Mutants, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | release-1.5, release-1.6 |
| Hand-off views against the block | 0 misses | 0 misses of 69 timing quantities and the abstract's 268 pins; closest 47.9 ps inside | release-1.5, release-1.6 |

The release record (`runs/release_1_6.rst`) gives the breakdown before and after, each saving against its
estimate, the trials and what failed on the way; excerpts of the runs are in `runs/release-1.6-make.txt` and
`runs/release-1.6.txt`.

## Release 1.5

Release 1.5 adds `STATUS.OUT_STALL` (bit 23) to release 1.4's routed layout as a metal-only change: every
cell, fill cell and base layer is release 1.4's in the same place, and the new bit is built from 10 spare
cells that release 1.3 placed for such changes, connected by 22 rerouted nets on Via1, Metal2, Via2 and
Metal3. The bit is set at each `clk` edge at which the block holds a beat of the bitstream, cleared by a
write of 1, and read with the other sticky bits (interface document, Registers).

![The change](doc/eco_layout.png)

The change in run `release-1.5` (`make doc/eco_layout.png`): its spare cells of groups 25 (left) and 56, and
its 22 nets, highlighted over release 1.4's cells.

Its build commit is 8bd7085, from which run `release-1.5` was made; 741a20c fixes the floorplan check's read of
the list of used spares (no stage's result depends on it), and the release commit 2bc7331 adds the run's
figures to `runs/signoff.csv` with the record; build release 1.5 from 2bc7331.
The commits, in order:

- The change plan and its review before the patch (19b56e9, bfed1ec, 02cc55e): `doc/change_plan.rst` names
  every spare, every connection pin by pin, the clock leaf chosen by arrival at both corners, the scan link and
  its delay cell, the nets and the layers, and times the change on release 1.4's layout; the review's findings
  O1 to O6 are in the design review with their tests.
- The patch (cd68529): `eco/` holds the changes to the RTL, the model and the benches, which make applies to a
  copy under `build/eco/src`; main's sources stay as release 1.4's, and make still rebuilds release 1.4's
  routed database (final DEF identical to run release-1.4's).
- The metal-only stage and `signoff/pje_eco.toml` (dc9bc77, tools in 8bd7085): the connections on release
  1.4's routed database, the 22 nets routed with every other wire held, the checks and the new chain record
  (flow guide, section Metal-only changes).

**Not signed off.** `pje` gives SIGNOFF PASS as in release 1.4. `pje_eco` gives SIGNOFF OPEN: every check
passes but one item of the frozen check, which counts the 14 places where the change puts a Via1 on a cell
pin or takes one off as changes of Metal1, while the Metal1 masks equal release 1.4's. That item stands in
`signoff/pending` with a reason that starts with `tool:`, and `scripts/mask_compare.py` stands in for it; so
the release bars of `pje_eco` are not met. The wire-delay correlation stays missed at 21.3%. The change's goals
are all met: 0 cells added, removed, resized or moved, 22 nets rerouted (at most 22), 10.453 mW (at most
11.0), 761,152 um2 (at most 762,000).

### Release 1.5 against release 1.4

| Figure | Release 1.4 | Release 1.5 | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS (30 with the release bars) | `pje` SIGNOFF PASS; `pje_eco` SIGNOFF OPEN, frozen Metal1 pending (tool) | release-1.4, release-1.5 |
| Cells, places, base layers | release 1.3's | release 1.4's: 0 added, removed, resized or moved | release-1.5 |
| Nets rerouted | | 22, on Via1 to Metal3 | release-1.5 |
| Masks from Via3 up, Metal1 | | release 1.4's (`make eco_masks`) | release-1.5 |
| Worst setup slack (func, slow) | +1.023 ns | +0.932 ns, another block buffer gate enable | release-1.4, release-1.5 |
| Worst hold slack (fast) | +0.047 ns | +0.048 ns | release-1.4, release-1.5 |
| Power, bench workload, typical | 10.358 mW | 10.453 mW (goal: at most 11.0) | release-1.4, release-1.5 |
| Standard-cell area without fill | 761,152 um2 | 761,152 um2 (goal: at most 762,000) | release-1.4, release-1.5 |
| Registers on the chains | 6,484, 82 unused spare flops | 6,485, 81 unused spare flops | release-1.4, release-1.5 |
| Scan chains, shift simulation | 16 of 16 | 16 of 16 from the change's chain record | release-1.4, release-1.5 |
| Hold out of the spare flop (fast) | | +0.363 ns through the group's delay cell | release-1.5 |
| Stage's timing against the sign-off's | | within 50 ps but on 2 of 7 paths (245 ps at most) | release-1.5 |
| Mutants, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20; 6 of 6 own mutants of the bit caught | release-1.4, release-1.5 |
| Hand-off views against the block | 0 misses | 0 misses | release-1.4, release-1.5 |

The release record (`runs/release_1_5.rst`) gives the spare cells used, the nets, the layers, the clock leaf's
arrival at both corners, hold on the scan link, the stage's timing against the sign-off's and what failed on
the way; excerpts of the runs are in `runs/release-1.5-make.txt` and `runs/release-1.5.txt`.

## Release 1.4

Release 1.4 is release 1.3's base layout with the slack correlation at placement met again. Its build
commit is 32c5f99, from which run `release-1.4` was made, and its release commit is 1d97c93, which adds that
run's figures to `runs/signoff.csv` and records it; the commits after 32c5f99 change only documents, records,
the pictures and the open items in `signoff/pending`, none of which a stage reads. What changed:

- The trace first (`make slack_trace`, release 1.4 record `runs/release_1_4.rst`): release 1.3's nine
  over-limit endpoints all start at configuration registers of the sequencer (`cfg_al`, `cfg_dc`) whose
  values fan out to many block buffer registers. The clock tree stage's setup repair, run with every
  move free while only 4 ends failed, took out 1,032 buffers and put in 873 on paths that met, for area, and
  restrung those trees into chains of the smallest buffers: the worst path grew from 15 cells and 3.6 ns at
  placement to 28 cells and 5.6 ns after the tree. The spare step, the tie cells and the routing stages were
  ruled out by the same figures; the gated launch branch adds 0.156 ns.
- The fix (c11665f): that repair now sizes cells alone and neither puts in nor takes out buffers, so the trees
  that placement times are the ones that are routed (flow guide, section Setup repair after the tree). The
  round of setup repair on the global routes, which runs only when a clock misses its goal there, is held to
  sizing too (21539f3); it does not run on this layout. The layout tool's own options for each repair scope
  moved into `tools/layout_options.tcl` (4572b64).
- Nothing before the tree changed: the placement database is release 1.3's bit for bit, and the outline,
  pins, grid, SRAM places and spare cells of the final DEF are release 1.3's (`scripts/compare_base.py`).

From a clean checkout of 32c5f99, `make signoff SIGNOFF_FLAGS=--record THREADS=4` gave SIGNOFF PASS, and
`signoff run signoff/pje.toml --release` then gave SIGNOFF PASS with the record check at 17 of 17 and both
goals met (run `release-1.4`; excerpts in `runs/release-1.4-make.txt` and `runs/release-1.4.txt`). `make
measures` passed every measure but the wire-delay correlation.

**The block is not signed off.** The sign-off command passes, and of the requirements' targets that it does
not measure only the wire-delay correlation is missed, as in every release, at 21.3% of the long nets
within 10% on the worst layer (`signoff/pending`). The slack correlation is met at placement and after the
tree in both modes (worst 0.019 ns in the functional mode, against 0.291 ns). Every other check of `make
measures` and `make check_views` passes.

### Release 1.4 against release 1.3

| Figure | Release 1.3 | Release 1.4 | Run |
|---|---|---|---|
| Cells at synthesis (sign-off's count) | 31,201 | 31,201 | release-1.3, release-1.4 |
| Registers | 6,484, and 82 unused spare flops | 6,484, and 82 unused spare flops | release-1.3, release-1.4 |
| Spare cells with their ties (flow's count) | 82 groups, 1,394 spares and 328 ties, 21,871 um2 | the same cells in the same places | release-1.3, release-1.4 |
| Worst setup slack (sign-off, func, slow) | +1.384 ns, bank 3's read data into its register | +1.023 ns, the block buffer's hold gate enable | release-1.3, release-1.4 |
| Worst hold slack (sign-off, fast) | +0.044 ns, histogram write data into its SRAM | +0.047 ns, input write data into bank 2's SRAM | release-1.3, release-1.4 |
| Power, bench workload, typical corner | 10.333 mW | 10.358 mW (goal: at most 11.0) | release-1.3, release-1.4 |
| Standard-cell area without fill | 757,100 um2 | 761,152 um2 (goal: at most 762,000) | release-1.3, release-1.4 |
| Utilization, cells over the core less the macros | 53.3%, 51.7% without the spares | 53.6%, 52.0% without the spares | release-1.3, release-1.4 |
| Static IR drop, VDD and VSS | 0.064%, 0.038% | 0.066%, 0.043% | release-1.3, release-1.4 |
| Wire-delay correlation, worst layer at global route | 21.2% within 10% (target 90%) | 21.3% within 10% (target 90%) | release-1.3, release-1.4 |
| Slack correlation, worst optimism of the estimate | 1.055 ns at placement on 9 endpoints (limit 0.291), 0.188 ns after the tree | 0.019 ns at placement, -0.002 ns after the tree (func); -0.198 and -0.054 ns (shift) | release-1.3, release-1.4 |
| Scan chains, shift simulation | 16 of 16 pass, at most 418 flops, spare flops off the chains | 16 of 16 pass, at most 418 flops, spare flops off the chains | release-1.3, release-1.4 |
| Coverage, lines and branches | 99.92%, 98.80% | 99.92%, 98.80% | release-1.3, release-1.4 |
| Mutants, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | release-1.3, release-1.4 |
| Hand-off views against the block | 0 misses, closest 47.1 ps inside | 0 misses, closest 46.2 ps inside | release-1.3, release-1.4 |
| Pins, outline, macros, grid | release 1.1's (compared with a build of 3d94760) | release 1.3's (`scripts/compare_base.py` on the final DEFs) | release-1.3, release-1.4 |

## Release 1.3

Release 1.3 is a new base layout for the chip's next tape-out, after which a change to the block is to be
metal-only. It is release 1.2's function built from the sources by the full flow, on release 1.1's outline,
pins, floorplan, grid and clock plan, with 82 groups of spare cells by the control logic. Its release
commit is 3829ad5, which records run `release-1.3`; build it from that commit. What changed:

- Release 1.2's ECO is folded into the sources: `SCAN_BYTES` stands in the RTL, the model and the benches
  (commit a979aa2). The patches, the ECO configuration and the ECO's make rules left main; release 1.2
  builds from a1125ee. The flow library's functional ECO stage and the netlist comparison stay.
- The count's 20-bit sum, which synthesis built as a ripple carry (release 1.2's worst path), is split so
  that the upper carry chain starts at the count register; a read returns the same count on the same edge.
- Spare cells (floorplan guide, section Spare cells): 82 groups of 17 spares of 12 kinds with their own
  ties, 21,871 um2, placed so that every control register has a whole group within 100 um, with four groups
  by the `hclk` registers. The flop's reset and test enables are on their trees, every other input is tied
  low, and no spare is on a clock tree. The plan was reviewed before the layout (design review, section
  Spare cell review), and the trials that shaped it are in the spare cell record (`runs/spares_1_3.rst`).
- The pins are placed from release 1.1's final DEF (`flow/pje/pins.tcl`, generated by
  `scripts/pin_places.py`), since the pin placer would have moved 236 of them.
- Flow settings: ties shared over 80 um, hold repair padding only the ends that miss its margin, and clock
  trees built from buffers up to `sg13g2_buf_8` (flow guide; release record `runs/release_1_3.rst`).

From a clean checkout of fd49656, `make signoff SIGNOFF_FLAGS=--record THREADS=4` gave SIGNOFF PASS, and
`signoff run signoff/pje.toml --release` then gave SIGNOFF PASS with the record check at 17 of 17 and both
goals met (run `release-1.3`; excerpts in `runs/release-1.3-make.txt` and `runs/release-1.3.txt`). The
release commit adds those figures to `runs/signoff.csv`; the commits between fd49656 and it change only
documents, records, the open items in `signoff/pending` and the layout picture's default stage, none of
which a stage reads. A first release run at 2a67f8d failed the power goal (11.009 mW), which the clock tree
setting cured (release record).

**The block is not signed off.** The sign-off command passes, but two targets of the requirements that it
does not measure are missed (`signoff/pending`): the wire-delay correlation, as in releases 1.0 to 1.2, at
21.2% of the long nets within 10% on the worst layer, and on this layout the slack correlation at placement,
on 9 of the 1,000 worst endpoints (Known weaknesses). Every other check of `make measures` and `make
check_views` passes.

![Spare groups and the control registers](doc/spares.png)

The spare cells in green and the control registers that they serve in yellow, on the finished layout of run
`release-1.4` (`make doc/spares.png`).

### Release 1.3 against release 1.2

| Figure | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| Cells at synthesis (sign-off's count) | 31,142 | 31,201 | release-1.2, release-1.3 |
| Registers | 6,484 | 6,484, and 82 unused spare flops | release-1.2, release-1.3 |
| Spare cells with their ties (flow's count) | none | 82 groups, 1,394 spares and 328 ties, 21,871 um2 | release-1.3 |
| Worst setup slack (sign-off, func, slow) | +0.802 ns, the count's adder | +1.384 ns, bank 3's read data into its register | release-1.2, release-1.3 |
| Worst hold slack (sign-off, fast) | +0.085 ns | +0.044 ns, histogram write data into its SRAM | release-1.2, release-1.3 |
| Power, bench workload, typical corner | 10.845 mW | 10.333 mW (goal: at most 11.0) | release-1.2, release-1.3 |
| Standard-cell area without fill | 733,493 um2 | 757,100 um2 (goal: at most 762,000) | release-1.2, release-1.3 |
| Utilization, cells over the core less the macros | 51.6% | 53.3%, 51.7% without the spares | release-1.2, release-1.3 |
| Static IR drop, VDD and VSS | 0.041%, 0.039% | 0.064%, 0.038% | release-1.2, release-1.3 |
| Wire-delay correlation, worst layer at global route | not run on the ECO layout (13.8% on release 1.1's) | 21.2% within 10% (target 90%) | release-1.1, release-1.3 |
| Slack correlation, worst optimism of the estimate | not run on the ECO layout (release 1.1's pessimistic) | 1.055 ns at placement on 9 endpoints (limit 0.291), 0.188 ns after the tree | release-1.1, release-1.3 |
| Scan chains, shift simulation | 16 of 16 pass, chain 11 at 441 flops | 16 of 16 pass, at most 418 flops, spare flops off the chains | release-1.2, release-1.3 |
| Coverage, lines and branches | 99.92%, 98.80% | 99.92%, 98.80% | release-1.2, release-1.3 |
| Mutants, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | release-1.2, release-1.3 |
| Hand-off views against the block | 0 misses, closest 48.4 ps inside | 0 misses, closest 47.1 ps inside | release-1.2, release-1.3 |
| Pins, outline, macros, grid | release 1.1's | release 1.1's (compared with a build of 3d94760) | release-1.3 |

## Release 1.2

Release 1.2 is commit a1125ee, which records run `release-1.2`. It added the read-only register
`SCAN_BYTES` at 0x018 as a functional ECO on release 1.1's routed layout, with its RTL, model and bench
changes as patches applied to a copy. From a clean checkout of afb51e8, `make signoff
SIGNOFF_FLAGS=--record THREADS=4` and `signoff run --release` gave SIGNOFF PASS on both configurations,
`pje` (release 1.1's layout) and `pje_eco` (release 1.2's), and the ECO added 381 cells, removed 133 and
moved none (ECO record in `runs/eco_1_2.rst`; excerpts in `runs/release-1.2-make.txt` and
`runs/release-1.2.txt`). Build release 1.2 from a1125ee, whose README describes it in full. It was not signed
off, for the wire-delay correlation. The picture of its new cells is `doc/eco_layout.png`.

## Release 1.1

Release 1.1 is commit 5229970. It keeps release 1.0's RTL, outline, pins and floorplan, and cuts power
and area at their causes: synthesis now gates the registers of the units that idle between passes, tie
cells are shared among nearby pins, and the flow's stage and hold margins rest on what the closing flow
needs (power and area recovery record). From a clean checkout of 5229970, `make signoff
SIGNOFF_FLAGS=--record THREADS=8` gave SIGNOFF PASS, and `signoff run signoff/pje.toml --release` then
gave SIGNOFF PASS with the record check at 17 of 17 and the goals on power and area met (run
`release-1.1`; excerpts in `runs/release-1.1-make.txt` and `runs/release-1.1.txt`). Commit 5229970
still carries release 1.0's figures in `runs/signoff.csv`, so the record check of a clean `make
signoff` of it fails on them. Commit 3d94760 adds only the records of run release-1.1 and carries its
figures: build release 1.1 from 3d94760 to pass the record check as well.

**The block is not signed off.** The sign-off command passes, but one target of the requirements that
the command does not measure is missed, and the requirements sign a design off only when the project's
own scripts pass as well. The miss stands in `signoff/pending`:

| Open item | Figure | Target | Cause |
|---|---|---|---|
| Wire-delay correlation (`wire_delay_correlation`) | 13.8% of nets over 200 um within 10% on the worst layer at global route (release-1.1); best 25.4% on an earlier run | 90% on every layer | Coupling is 50 to 68% of a long net's capacitance and follows from its neighbours, and the estimate's tree is not the detailed router's. Three recalibrations of the per-layer RC, the kit's extraction rules as the estimate and a spacing rule on long nets were tried. The medians are within 10% of 1, but the scatter stays (wire delay correlation record). |

### Release 1.1 against release 1.0

| Figure | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|
| Power, bench workload, typical corner (sign-off) | 14.384 mW | 10.813 mW (-24.8%) | release-1, release-1.1 |
| Power in the encode pass of scan 1 (layout tool's profile, a lower bound) | 14.05 mW | 11.81 mW | breakdown-1, pass-1.1 |
| Power in the pause before that pass (same method) | 9.10 mW | 7.05 mW | breakdown-1, pass-1.1 |
| Standard-cell area without fill | 806,044 um2 | 729,946 um2 (-9.4%) | release-1, release-1.1 |
| Cells at synthesis | 32,993 | 30,964 | release-1, release-1.1 |
| Cells in the layout without fill | 49,268 | 39,451 | release-1, release-1.1 (final DEF) |
| Timing repair buffers | 6,262 | 5,415 | breakdown-1, release-1.1 |
| Hold cells | 2,431 | 752 | breakdown-1, release-1.1 |
| Tie cells | 6,584 | 1,308 | breakdown-1, release-1.1 |
| Clock gates | 84 | 247 | breakdown-1, release-1.1 |
| Flops behind a clock gate | 76.2% | 89.9% | breakdown-1, margins-E (same netlist) |
| Worst setup slack (sign-off) | +1.207 ns | +1.264 ns | final-2, release-1.1 |
| Worst hold slack (sign-off, fast corner) | +0.105 ns | +0.076 ns | final-2, release-1.1 |

Release 1.1's goals, at most 11.0 mW and 740,000 um2, were met. What limited further gains, the 256
histogram flags and the write FIFO's entries that synthesis left ungated (gated in release 1.6) and the
timing repair buffers that the fanout limit asks for, is in the power and area recovery record.

## Release 1.0

Release 1.0 is commit f014aca, whose layout is that of commit b975a92, and it stays buildable from that
commit. From a clean checkout of f014aca, `make signoff THREADS=4` gave SIGNOFF PASS with every
recorded figure repeated, and `signoff run signoff/pje.toml --release` then gave SIGNOFF PASS (run
`release-1`; excerpts in `runs/release-1-make.txt` and `runs/release-1.txt`). It spent 14.384 mW and
806,044 um2, and it was not signed off for the same wire-delay miss (17.2% on its layout).

The RTL is frozen at commit 03027c3. From then on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. Release 1.1 changes no RTL. Release 1.3 takes in release
1.2's `SCAN_BYTES` (a979aa2, naming release 1.2's ECO) and splits the count's sum (2a6605e, naming release
1.2's worst setup path).

## Targets and results

The table gives release 1.9's layout, from run `release-1.9`: a clean clone of the build commit ef0a323, built
and signed off with `make signoff SIGNOFF_FLAGS=--record THREADS=4` (which signed off `pje_120` and ran `make
measures` and `make check_views`) and `signoff run signoff/pje.toml --record` in the same clone, then checked
with `signoff run --release` on each (figures in `runs/signoff.csv`, excerpts in `runs/release-1.9-make.txt` and
`runs/release-1.9.txt`). Where a row has two figures, the first is `pje` (103 MHz) and the second `pje_120`
(120 MHz).

| Target | Specification | Measured (release-1.9) | State |
|---|---|---|---|
| Setup, every mode and corner, extracted, 5% OCV, 3% uncertainty | slack >= 0 at 9.708 and 8.333 ns | +1.645 ns at 103 MHz, +0.312 ns at 120 MHz (func, slow) | met |
| Hold, every mode, slow and fast, 50 ps uncertainty | slack >= 0 | +0.031 ns (fast) | met |
| Flow's own final timing, kit's cell views, 8.333 ns | setup and hold >= 0 at both corners | slow +0.292 ns / +0.131 ns, fast +3.226 ns / +0.034 ns (setup / hold) | met |
| Slew, capacitance, fanout | Liberty's and 1 ns | electrical check passes at both grades | met |
| Port budgets from the mean clock arrival | 3.4, 3.9, 6.3 ns | sdc and constrained checks pass at both grades | met |
| Static IR drop per rail | 3% | 0.055% VDD, 0.058% VSS at both grades, supplies ideal at the TopMetal1 pins | met |
| Outline | die at most 3,750,000 um2 | 3,743,528 um2 (3868.56 x 967.68 um), release 1.1's | met |
| Starting utilization | 46% | 45.3% | met |
| Size | about 31,000 cells | 31,118 at synthesis | met |
| Power, bench workload, typical corner | at most 9.0 mW at 103 MHz, 10.2 mW at 120 MHz | 8.692 mW, 9.838 mW | met |
| Cell area | at most 775,000 um2 | 768,756 um2 | met |
| Script cycles, ten scans, both passes | under 40,000 | 18,357 at both grades | met |
| Wire-delay correlation | 90% of nets over 200 um within 10%, per layer | 19.7% on the worst layer at global route | **missed** |
| Slack correlation, 1,000 worst endpoints, both modes | no more optimistic than routed by 3% of the period (0.250 ns) | 0.087 ns at placement, 0.135 ns after the tree | met |
| DRC, LVS, antennas | clean | clean | met |
| Coverage | 90% of lines and branches | 99.32% lines, 98.25% branches at both grades | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | met |
| Scan | every flop on a chain of at most 600 | 16 chains, shift simulation passes on all 16; the 76 unused spare flops are off the chains by plan | met |
| Hand-off views | agree with the block, at both grades | 0 misses of 69 timing quantities at each grade, closest 45.0 ps; the abstract's pins agree | met |
| Reset-domain crossings | no reset reaches the bus, the queue's push, the read request or the other domain between `hclk` edges | host bench: 525 resets falling between edges at seed 1, none changes a watched signal | met |
| Writes cut by `hresetn` | none performed from the first `hclk` edge with `hresetn` low | host bench, seeds 1 to 4, and the top bench's 32 write-cut trials | met |

The locked size limit, `cells = 62000`, is twice the requirements' estimate of about 31,000 cells.
The design is judged here against the requirements' figure.

## Running it

The test command is

    make ci

which `.ci/run` calls after installing what the tests import. It runs the model's tests, the
generated test cases against their generator, an independent decode of every case, the unit
testbenches (the gating bench among them), `signoff run signoff/pje.toml --only
lock,design,bench,coverage,mutants` and `signoff run signoff/pje_120.toml --only lock,design,bench`, and the
flow through detailed placement, spares included, with the equivalence check, the early sign-off of both
configurations and the floorplan check (pins, chains, scan enable and the spare rules). On a clean clone of
release 1.8's build commit 0b8e9f0 with an empty environment it took 10 minutes 51 seconds (run `ci-30`).

The layout is built at the grade that `GRADE` names, 120 by default, and each sign-off configuration sets its
own grade for the functional constraints (`PJE_GRADE`). `make grade_classes` lists a stage's setup endpoints
by the speed grade plan's classes.

`make finish views` builds the layout, GDS, netlists, abstract, SPEF, SDC per mode and grade and a timing
model per corner and grade under `build/pje/` (integration notes, Hand-off views). `make signoff` rebuilds
them and runs the sign-off command on both configurations, the project's own checks (`make measures`: the
four-state reset check, the scan shift simulation, the wire-delay, slack and hold correlations, the flow's own
final timing at both corners and grades, the channel use and the floorplan check) and the views check (`make
check_views`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make bench` runs the top-level
testbench. A clean `make signoff THREADS=4` took 104 minutes in run `release-1.8` with both
configurations, the flow and views a few of them and the sign-off command's DRC most of the rest, and `signoff
run --release` 33 more for the two (run `release-1.6`, one configuration: 52 and 16). After
`make measures`, `make slack_trace` traces the setup paths where placement's estimate was most optimistic,
stage by stage, into `build/pje/slack_trace/trace.txt`. `make doc/spares.png` draws the spare groups, and
`make pass_power` gives the power of each pass and pause of the workload.

The metal-only stage stays in the flow library for the next change (flow guide, section Metal-only changes):
a change brings its settings and its RTL, names the release's routed database as `ECO_START`, and runs `make
eco_synth eco_layout eco_finish eco_views`, `make eco_timing` and `make eco_masks`. Release 1.5's change builds
from its release commit 2bc7331. `PDK_ROOT=/opt/pdk bash scripts/gating_mutants.sh` runs the mutants of the
clock gates against the unit benches (about 4 minutes).

Make `build/` a link to a folder outside the checkout if you want runs to survive a clean.

## What you need

- The installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS signs the
  block off, together with the project's own scripts.
- The synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their
  versions and steps. Everything that names them lies in `tools/`.
- OpenROAD, Verilator, Yosys and KLayout from the machine, the IHP SG13G2 kit under `$PDK_ROOT`, and
  Python 3 with NumPy and Pillow (Pillow only for the independent decode).

## Known weaknesses

- Release 1.9: the behavioural models of the two library cells of the reset synchronizer's bypass
  (`sg13g2_mux2_1`, `sg13g2_nand2b_1`) stand in `rtl/`, because the locked run scripts of the benches compile
  every file of `rtl/` and no other model file than the clock gate's. The Makefile leaves them out of
  `RTL_FILES`, and the sign-off takes the kit's cells; a tool that reads `rtl/*.sv` whole would read them as
  design modules.
- Release 1.9: the proof of `tests/proofs/pass_start.ys` (that mutant 90 changes no output) finds a
  counterexample with the installed Yosys, on release 1.8's RTL (51ce98d) as on release 1.9's. It was not
  traced in this release, so survivor 90 stands without a proof.
- Release 1.9: synthesis keeps the enable multiplexers of `u_classify.window_copy`, `u_classify.run_base_copy`
  and `u_scan_seq.cfg_*` by name. The list was read from this netlist's worst paths; another netlist may put
  other registers behind small gates far from their loads.
- Release 1.9: the round of repair on the global routes, with slew first, still took 0.40 ns off clk on trial
  r19-f7's density-0.70 layout; the loss was not traced. The round does not decide the release's layout, which
  meets the goal there after it.
- Release 1.9: a posted write holds its queue entry two `hclk` cycles longer, so writes back to back meet wait
  states sooner (the host bench's queued sweep saw 120 writes behind a full queue against 73 on release 1.8's
  RTL at seed 1).
- Release 1.9: the top bench's earlier reset trials keep driving the write's own data through the reset; only
  its write-cut trials and the host bench model a master that drives other data in reset. The host bench's
  check of foreign data compares against every value ever issued, not per address.
- Release 1.8: no bench simulates a synchronizer stage that resolves late, so E, F, G and H one edge later are
  not exercised. The reset-domain review was a paper review.
- Release 1.8: the top-level bench no longer reaches the slave's branch for a write held through the AHB reset
  that a core reset ends at the first cycle after it (`rtl/pje_ahb_slave.sv`, line 135), which the host unit
  bench reaches; no bench drives `hresetn` in test mode, so the slave's test-mode clears are not covered.
  Coverage is 99.32% of lines and 98.25% of branches on release 1.9 (release 1.7: 99.92% and 98.82%), with
  line 135 and its branch still among the 9 lines and 9 branches not covered.
- Release 1.8: the spare clock reach was raised from 300 to 350 um after a trial put a gate 333 um from an
  ungated leaf with room; the cost on the leaf's sinks (about 16 ps) is scaled from the spare review's
  175 um case, not measured.
- The wire-delay correlation is 19.7% on the worst layer against 90% on release 1.9 (pending row; release 1.8:
  21.7%, release 1.7: 16.1%).
- Release 1.7: the flow closes on the kit's cell views (0.1.4) and its own extraction, which read the classifier's
  and the gates' paths about 0.4 ns slower than the sign-off's inputs (the open flow's copy, 0.1.3) on release
  1.6's layout. Both meet at 8.333 ns on this layout; the flow's own figures are given beside the sign-off's.
- Release 1.7: the split gates of the block buffer have no mutants of their own. The top-level bench and the
  sign-off's random draw cover them, and the review's equivalence check found the block buffer equal before
  and after the split.
- Release 1.7: the unit benches run at their locked period of 9.708 ns only. They are zero-delay, so the
  period changes nothing there; the top-level bench runs at both periods.
- Release 1.7: long nets detour round the band's congested stretch at x 1,200 to 1,600 um (route length
  record); a placement change there was not tried. The ECO stage now sizes its slew-repair buffers by the
  timing of their loads; it inserted none on this layout.
- Release 1.6: the estimate after the tree cannot see the buffers that the ECO stage's slew repair puts on
  nets that route longer than placed; the ECO stage now sizes them for their loads, which keeps the slack
  correlation within its limit on this layout (0.133 ns against 0.291 ns), but a net that routes much
  longer can still outrun the estimate (release 1.6 record, trials t1 and t4).
- Release 1.6: the flow builds and repairs on the kit's cell views (revision 0.1.4), whose input pins carry
  capacitance ranges, while the sign-off reads the open flow's copy (0.1.3). The flow is pessimistic at setup
  and hold against the sign-off. The metal-only stage's timing now reads the sign-off's views; the base flow
  was not changed (record "The metal-only stage's timing against the sign-off's").
- Release 1.6 (still open in 1.7): the new gates' modules take `scan_en` with a default of 0, because their locked unit benches
  don't connect it, so an instance that leaves it unconnected builds without an error. The scan shift
  simulation catches a cut test enable on the netlist (design review, P4; gating verification record).
- Release 1.6: the top-level bench never raises `scan_en`; the new gates' test enables are checked by the
  gating unit bench in functional simulation and by the scan shift simulation on the netlist.
- Release 1.6: 87 spare groups where release 1.4 had 82, since the gating added control registers that the
  spare plan must reach; none is in use, and their leakage is counted in the power figure. Release 1.7
  places 78.
- Release 1.5: `pje_eco` is SIGNOFF OPEN, not PASS. The frozen check counts each Via1 that the change places
  on or takes off a cell pin as a change of Metal1 (14 places). Tried again with the sign-off command 1.6d on
  a rebuild of 2bc7331, it counts the same 14. The configuration and its pending row left main with the
  change; release 1.5 builds from 2bc7331.
- Release 1.5: the router rebuilds the whole wire of every net that a change taps, so a metal-only change can
  only tap nets whose wires keep to its layers, and the clock leaf it took was the fourth nearest by arrival
  (111 ps early at the slow corner). Rebuilding the leaf moved its 39 registers by up to 55 ps and the worst
  setup slack from +1.023 to +0.932 ns.
- Release 1.5: the top-level bench cannot tell an event that wins over a clear from a clear one edge later,
  since a write's edge in the core is not visible at the ports; a unit bench of the register file catches it
  (OUT_STALL verification record). A helper's check of the same in the AHB slave's unit bench was not merged,
  because that bench is locked; its notes are in `tb/README.rst`.
- Release 1.2's 0.67 ns between its ECO stage's timing and the sign-off's on the count's path fits the cause
  that release 1.6 found in the metal-only stage, but release 1.2 was not rebuilt and traced.

- Release 1.4: the clock tree stage's setup repair no longer recovers area by rebuilding buffer trees, so
  the cell area is 848 um2 within its goal of 762,000 um2 (release 1.3: 4,900), and the trials of the fix
  came out between 759,994 and 761,337 um2 (release 1.4 record). A change of the sources can take it over.
- Release 1.4: the worst routed setup slack is +1.023 ns (release 1.3: +1.384 ns), at the enables of the block
  buffer's clock gates, which the tree clocks early; sizing alone repaired them at the tree stage.
- Release 1.4: the setup repair on the global routes now only sizes cells. Where that leaves a clock short
  of its goal there, the flow stops before detailed routing (trial fc2), where before it rebuilt buffer trees
  and went on (trial fc1). It does not run on this layout.
- Release 1.4: placement times registers behind a clock gate at the ideal edge, while the tree delivers the
  sequencer's gated branch about 0.2 ns after the block buffer's ungated registers (0.156 ns net of
  reconvergence on release 1.3's worst path). It stays within the slack correlation's limit, but it is a
  term of the estimate that no margin models (release 1.4 record).
- Releases 1.3 and 1.4: the worst hold slack is +0.044 and +0.047 ns (release 1.2: +0.085 ns), since hold
  repair pads only the ends that miss its margin of 0.03 ns.
- Releases 1.3 and 1.4: the rule for a used spare flop's clock is by distance alone. Ungated clock nets with room
  lie up to 297 um from a spare gate (limit 300 um), and a spare clocked there runs early against the
  registers that it serves, which costs hold on the paths out of it (design review, R2). Trials with
  other tree settings put one gate 319 to 328 um from such a net. Release 1.4 builds the same trees and the
  rule holds at 296.6 um. No metal-only change was made on either layout yet; the review's changes were
  timed in memory on a trial layout of release 1.3.
- The top-level bench checks a `SCAN_BYTES` read only between the bounds that the interface gives, so a
  count one edge early or late passes it. The AHB slave's unit bench checks each read at the edge where
  the core takes it and catches both, but the sign-off's mutant runs use the top-level bench alone
  (SCAN_BYTES verification record, at a1125ee).
- Scan capture in test mode is not simulated; the shift simulation and the functional gate simulation
  are.
- The top-level bench takes 33 to 35 s of its 40 s limit on this machine.
- The layout tool's timer gives no slew to a net that case analysis holds constant or that a tie cell
  drives, so its repair cannot see them. Final-1 failed sign-off on the scan enable for that reason.
  The flow builds the scan enable's and the resets' trees by plan, shares each tie cell only among
  pins within 80 um and keeps those nets from repair, and checks the slew of the test ports' nets with
  the case analysis lifted; other constant nets inside the logic are checked by sign-off only.
- Synthesis gates registers only in a view of the constraints that times the reset and test ports as
  inputs (see `tools/README.rst`). The netlist is proved equal to the RTL, but the view itself is a
  workaround for the tool.
- The pass and pause figures come from the layout tool's simulation of the port activity, which reads
  the passes low (breakdown record); they compare the two releases, and are not absolute.
- The bank gaps that review finding R7 asked for carry few nets on the east side, so their reason
  holds only in part (channel use record).
- The grid has no Metal5 straps over the band, which the plan asked for; the band is fed from
  TopMetal1 through via stacks, and the drop is far within its limit.
- Two mutants survive, each with a proof that it changes no output: the chunk mask
  (`tests/proofs/chunk_mask.ys`) and `pass_start` left out of the reset (`tests/proofs/pass_start.ys`).
  The sign-off command cannot decide either, so both count as survivors.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | IGNIMBRITE-PJE specification, with the speed grade plan |
| `doc/interface.rst` | ports, protocols, registers and resets, with the reset windows E, F, G and H |
| `doc/integration.rst` | integration notes: outline, pins, supplies, clocks, resets, scan, timing models, halos |
| `doc/floorplan.rst` | floorplan guide: band, banks, channels, pins, scan chains, the spare cell plan |
| `doc/clock_tree.rst` | clock trees and their plan |
| `doc/flow_guide.rst` | the flow as a user guide for the next block: stages, files, variables, RC per layer, stage margins |
| `doc/design_review.rst` | review findings and their state |
| `runs/runs.rst` | the table of runs and a record of each that decided something |
| `doc/power_plan.rst` | power plan for release 1.6: release 1.5's breakdown, the savings and their design |
| `runs/release_1_8.rst` | release 1.8 record: the reset-domain and `BUSY_CYCLES` defects and their fixes, the tests before and after, the trials, the release run, the views check's misses |
| `runs/release_1_7.rst` | release 1.7 record: the grade plan's classes before and after, the trials, the release run at both grades |
| `runs/route_length_1_7.rst` | route length study: why long nets route longer than placed, and the repair buffers sized by timing |
| `runs/release_1_6.rst` | release 1.6 record: power before and after, the savings against their estimates, the trials, the base, the release run |
| `runs/gating_verification.rst` | clock gate verification record: the gating bench, the mutants and what catches them |
| `runs/stage_timing_trace.rst` | the metal-only stage's timing against the sign-off's, traced term by term, and the fix |
| `runs/release_1_5.rst` | release 1.5 record: the metal-only change, its stage, its timing and its sign-off |
| `runs/release_1_4.rst` | release 1.4 record: the slack trace, the cause and the fix, the trials with power and area, the release run |
| `runs/slack_trace_*.txt` | the slack traces of releases 1.1, 1.3 and 1.4 and of trial sd, as `make slack_trace` wrote them |
| `runs/release_1_3.rst` | release 1.3 record: the count's adder, the pins, the release runs, figures against release 1.2 |
| `runs/spares_1_3.rst` | spare cell record: the trials of the spare step and the settings around it |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, unit testbenches in `tb/unit/`, the scan shift bench, the clock-gate model for simulation |
| `model/` | reference model |
| `tests/` | the case generator and the cases it writes, and the proofs (`tests/proofs/`) |
| `constraints/` | SDC by mode |
| `flow/` | technology set-up and defaults (`flow/tech`), flow library (`flow/lib`), the block's settings (`flow/pje`) |
| `tools/` | the tool layer |
| `scripts/` | the project's own checks and measures |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, floorplan, clock tree, flow guide, design review |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
