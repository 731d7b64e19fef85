# IGNIMBRITE-PJE

IGNIMBRITE-PJE is the progressive JPEG preview encoder of a printer SoC. It stores one 160x120 image
of quantized DCT coefficients, 4:2:0, received on a 64-bit AXI4-Stream, and codes it scan by scan
into the entropy-coded segments of a progressive JPEG stream under a script that firmware loads over
AHB-Lite. It examines 32 coefficients and emits one symbol a cycle, and gives firmware a histogram
of every scan's symbols to build the code tables from. The block is implemented flat on IHP SG13G2
at 103 MHz with ten SRAM macros.

![Finished layout](doc/layout.png)

## Release 1.2

Release 1.2 is commit a1125ee, which records run `release-1.2`. It adds one read-only register, `SCAN_BYTES` at 0x018, which counts the
bytes that the active or last encode pass has sent at `m_axis`, so that firmware can write each scan's
header right behind the scan before it (interface, Registers; specification, Scan byte count). The
change went in as a functional ECO on release 1.1's routed layout. The RTL, model and bench changes
stand as patches in `eco/`, which make applies to a copy under `build/`; `rtl/`, `tb/`, `tests/cases/`,
the constraints and the layout scripts of release 1.1 are unchanged, and make still builds release
1.1's layout from them. The ECO stage (`make eco_finish eco_views`) starts from that layout, takes
over the 22 registers whose next state changed and the 24 new ones, adds 381 cells, removes 133 dead
ones and moves none (ECO plan; ECO record in `runs/eco_1_2.rst`).

From a clean checkout of afb51e8, `make signoff SIGNOFF_FLAGS=--record THREADS=4` rebuilt release
1.1 and then the ECO, and gave SIGNOFF PASS on both configurations, `pje` (release 1.1's layout) and
`pje_eco` (release 1.2's). `signoff run --release` then gave SIGNOFF PASS on both (run
`release-1.2`; excerpts in `runs/release-1.2-make.txt` and `runs/release-1.2.txt`). The release commit adds
those figures to `runs/signoff.csv`, so a clean `make signoff` of it passes the record check without
`--record`; the commits between afb51e8 and it change only documents and records. The final DEF of release 1.1 that this build made has the same
SHA-256 (`4050288f…6a34ea7`) as a build of commit 5229970 at the same four threads, so make still
rebuilds release 1.1.

**The block is not signed off**, for the same reason as release 1.1: the wire-delay correlation, which
the sign-off command does not measure, is missed (`signoff/pending`, release 1.1 below). The
correlation measures read the stage databases of a full flow run, so they stand for release 1.1's
layout and were not repeated on the ECO layout.

![ECO cells in the release's placement](doc/eco_layout.png)

The new cells in green on release 1.1's placement, 200 um around the count's flops (`make
doc/eco_layout.png`, drawn from the ECO layout of run eco-2, whose final DEF has the same SHA-256 as
run `release-1.2`'s). The count and its clock gates sit together in the middle. The cells around them
are the copied cones of the read data, the AHB decode and the beat register, and the new reset and scan
enable buffers. The 98 cells of the repair rounds are not highlighted.

### Release 1.2 against release 1.1

| Figure | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| Cells at synthesis (sign-off's count) | 30,964 | 31,142 (+178) | release-1.1, release-1.2 |
| Registers | 6,460 | 6,484 (+24) | release-1.1, release-1.2 |
| Cells added, removed, resized, moved in the layout | | 381, 133, 0, 0 (goals: at most 500 added, none moved) | release-1.2 |
| Nets rerouted | | 889 (goal: at most 3,000, ECO plan) | release-1.2 |
| Worst setup slack (sign-off, func, slow) | +1.264 ns | +0.802 ns, the count's adder | release-1.1, release-1.2 |
| Worst hold slack (sign-off, fast) | +0.076 ns | +0.085 ns | release-1.1, release-1.2 |
| Power, bench workload, typical corner | 10.813 mW | 10.845 mW (goal: at most 11.0) | release-1.1, release-1.2 |
| Standard-cell area without fill | 729,946 um2 | 733,493 um2 (goal: at most 740,000) | release-1.1, release-1.2 |
| Static IR drop, VDD and VSS | 0.042%, 0.041% | 0.041%, 0.039% | release-1.1, release-1.2 |
| Scan chains, shift simulation | 16 of 16 pass | 16 of 16 pass, chain 11 at 441 flops | release-1.1, release-1.2 |
| Four-state reset check | passes | passes on the patched RTL | release-1.1, release-1.2 |
| Hand-off views against the block | 0 misses, closest 48.4 ps inside | 0 misses, closest 48.4 ps inside | release-1.1, release-1.2 |
| Mutants, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | release-1.1, release-1.2 |
| Coverage, lines and branches | 99.92%, 98.77% | 99.92%, 98.80% | release-1.1, release-1.2 |
| Script cycles, ten scans (pauses) | 18,357 (34,473) | 18,357 (34,708) | release-1.1, release-1.2 |

The pause figure grows because the patched bench reads `SCAN_BYTES` in the pauses. The setup slack
falls because the count's 20-bit adder is a ripple carry in synthesis (ECO record, Result).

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

The goals in `signoff/pje.toml`, at most 11.0 mW and 740,000 um2, are met. What limits further gains,
the 256 histogram flags and the write FIFO's entries that synthesis leaves ungated and the timing repair
buffers that the fanout limit asks for, is in the power and area recovery record.

## Release 1.0

Release 1.0 is commit f014aca, whose layout is that of commit b975a92, and it stays buildable from that
commit. From a clean checkout of f014aca, `make signoff THREADS=4` gave SIGNOFF PASS with every
recorded figure repeated, and `signoff run signoff/pje.toml --release` then gave SIGNOFF PASS (run
`release-1`; excerpts in `runs/release-1-make.txt` and `runs/release-1.txt`). It spent 14.384 mW and
806,044 um2, and it was not signed off for the same wire-delay miss (17.2% on its layout).

The RTL is frozen at commit 03027c3. From then on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. Release 1.1 changes no RTL.

## Targets and results

The table gives release 1.1's layout. The ECO layout of release 1.2 meets every target that it meets,
with the figures of the table under Release 1.2 (run `release-1.2`). The layout figures come from run `release-1.1`: a clean clone of commit 5229970, built and signed off
with `make signoff SIGNOFF_FLAGS=--record THREADS=8`, which ran the sign-off command, `make measures`
and `make check_views`, then checked with `signoff run signoff/pje.toml --release` (figures in
`runs/signoff.csv`).

| Target | Specification | Measured (release-1.1) | State |
|---|---|---|---|
| Setup, every mode and corner, extracted, 5% OCV, 3% uncertainty | slack >= 0 | +1.264 ns (func, slow, bank 1 read data into its register) | met |
| Hold, every mode, slow and fast, 50 ps uncertainty | slack >= 0 | +0.076 ns (fast, `ahb_hready` into the enable of a clock gate) | met |
| Slew, capacitance, fanout | Liberty's and 1 ns | electrical check passes, scan enable included | met |
| Port budgets from the mean clock arrival | 3.4, 3.9, 6.3 ns | sdc and constrained checks pass | met |
| Static IR drop per rail | 3% | 0.042% VDD, 0.041% VSS, supplies ideal at the TopMetal1 pins | met |
| Outline | die at most 3,750,000 um2 | 3,743,528 um2 (3868.56 x 967.68 um) | met |
| Starting utilization | 46% | 45.0% | met |
| Size | about 31,000 cells | 30,964 at synthesis | met |
| Script cycles, ten scans, both passes | under 40,000 | 18,357 (pauses between passes 34,473) | met |
| First symbol after scan start | within 10 cycles | edge 8 or 9 wherever the first block has a symbol (RTL unchanged since release 1.0) | met |
| Wire-delay correlation | 90% of nets over 200 um within 10%, per layer | 13.8% on the worst layer at global route | **missed** |
| Slack correlation, 1,000 worst endpoints, both modes | no more optimistic than routed by 0.291 ns | -0.047 ns after the tree, -0.011 ns at placement (both pessimistic) | met |
| DRC, LVS, antennas | clean | clean (590 KLayout rules in the release run; 98,525 instances compared) | met |
| Coverage | 90% of lines and branches | 99.92% lines, 98.77% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | met |
| Scan | every flop on a chain of at most 600 | 16 chains, shift simulation passes on all 16 | met |
| Hand-off views | agree with the block | 268 pins; timing within 5% or 50 ps, closest 48.4 ps inside | met |

The locked size limit, `cells = 62000`, is twice the requirements' estimate of about 31,000 cells.
The design is judged here against the requirements' figure.

## Running it

The test command is

    make ci

which `.ci/run` calls after installing what the tests import. It runs the model's tests, the
generated test cases against their generator, an independent decode of every case, the unit
testbenches, `signoff run signoff/pje.toml --only lock,design,bench,coverage,mutants`, the patched
copy of release 1.2 (its model tests and unit testbenches with `make eco_test`, and `signoff run
signoff/pje_eco.toml --only lock,design,bench`), and the flow through detailed placement with the
equivalence check, the early sign-off and the floorplan check. On a clean clone of the release commit a1125ee with an empty environment it took 8 minutes 3
seconds (run `ci-9`).

`make finish views` builds release 1.1's layout, GDS, netlist, abstract, SPEF, SDC per mode and a
timing model per corner under `build/pje/`. `make eco_finish eco_views` applies the patches of `eco/`
to a copy of the sources, synthesizes it and runs the ECO stage on that layout, with the same views
under `build/pje_eco/`. `make signoff` rebuilds both and runs, one after the other, the sign-off
command on release 1.1's layout, the project's own checks (`make measures`: the four-state reset
check, the scan shift simulation, the two correlations, the channel use and the floorplan check), the
views check (`make check_views`), then the sign-off command on the ECO layout and `make eco_measures`
(the four-state reset check on the patched RTL, the shift simulation through the ECO's chains and the
views check). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make bench` runs the top-level
testbench. A clean `make signoff THREADS=4` took 75 minutes in run `release-1.2`, two
whole sign-off runs among it, and `signoff run --release` 14 and 12 more minutes on the two
configurations. `make pass_power` gives the power of each pass and pause of the workload.

Make `build/` a link to a folder outside the checkout if you want runs to survive a clean.

## What you need

- The installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS signs the
  block off, together with the project's own scripts.
- The synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their
  versions and steps. Everything that names them lies in `tools/`.
- OpenROAD, Verilator, Yosys and KLayout from the machine, the IHP SG13G2 kit under `$PDK_ROOT`, and
  Python 3 with NumPy and Pillow (Pillow only for the independent decode).

## Known weaknesses

- Release 1.2: the top-level bench checks a `SCAN_BYTES` read only between the bounds that the
  interface gives, so a count one edge early or late passes it. The AHB slave's unit bench checks each
  read at the edge where the core takes it and catches both, but the sign-off's mutant runs use the
  top-level bench alone, and none of their draws held a mutant of the count (SCAN_BYTES verification
  record).
- Release 1.2: the count's 20-bit adder is a ripple carry in synthesis and is now the worst setup path
  (+0.802 ns against +1.264 ns in release 1.1). The ECO stage's own timing read that path 0.67 ns
  worse than sign-off, where the release's paths agree within 0.03 ns, and the gap was not traced.
- Release 1.2: the correlation and channel measures need a full flow run's stage databases and were
  not run on the ECO layout. Scan capture in test mode over the new flops is not simulated; the shift
  simulation and the functional gate simulation are.
- Release 1.2: the frozen exceptions name the 133 removed cells one by one, as the ECO's patch lists
  them. A change to the RTL patch needs that list written again.
- The top-level bench takes 33 to 35 s of its 40 s limit on this machine.
- The layout tool's timer gives no slew to a net that case analysis holds constant or that a tie cell
  drives, so its repair cannot see them. Final-1 failed sign-off on the scan enable for that reason.
  The flow builds the scan enable's and the resets' trees by plan, shares each tie cell only among
  pins within 40 um and keeps those nets from repair, and checks the slew of the test ports' nets with
  the case analysis lifted; other constant nets inside the logic are checked by sign-off only.
- Synthesis gates registers only in a view of the constraints that times the reset and test ports as
  inputs (see `tools/README.rst`). The netlist is proved equal to the RTL, but the view itself is a
  workaround for the tool.
- The 256 histogram flags and the write FIFO's entry bits stay ungated, and they draw about 2 mW at
  their clock pins. Gating them needs an instantiated gate in two units whose locked unit benches do not
  compile the gate's model.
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
| `doc/specification.rst` | IGNIMBRITE-PJE specification |
| `doc/interface.rst` | ports, protocols, registers and resets |
| `doc/integration.rst` | integration notes: outline, pins, supplies, clocks, resets, scan, timing models, halos |
| `doc/floorplan.rst` | floorplan guide: band, banks, channels, scan chains |
| `doc/clock_tree.rst` | clock trees and their plan |
| `doc/flow_guide.rst` | the flow as a user guide for the next block: stages, files, variables, RC per layer, stage margins |
| `doc/design_review.rst` | review findings and their state |
| `runs/runs.rst` | the table of runs and a record of each that decided something |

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
