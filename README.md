# IGNIMBRITE-PJE

IGNIMBRITE-PJE is the progressive JPEG preview encoder of a printer SoC. It stores one 160x120 image
of quantized DCT coefficients, 4:2:0, received on a 64-bit AXI4-Stream, and codes it scan by scan
into the entropy-coded segments of a progressive JPEG stream under a script that firmware loads over
AHB-Lite. It examines 32 coefficients and emits one symbol a cycle, and gives firmware a histogram
of every scan's symbols to build the code tables from. The block is implemented flat on IHP SG13G2
at 103 MHz with ten SRAM macros.

![Finished layout](doc/layout.png)

## Release 1.0

Release 1.0 is commit f014aca, whose layout is that of commit b975a92. From a clean checkout of
f014aca, `make signoff THREADS=4` gave SIGNOFF PASS with every recorded figure repeated, and
`signoff run signoff/pje.toml --release` then gave SIGNOFF PASS with the release bars (run
`release-1` in the runs table; excerpts in `runs/release-1-make.txt` and `runs/release-1.txt`).

**The block is not signed off.** The sign-off command passes, but one target of the requirements
that the command does not measure is missed, and the requirements sign a design off only when the
project's own scripts pass as well. The miss stands in `signoff/pending`:

| Open item | Figure | Target | Cause |
|---|---|---|---|
| Wire-delay correlation (`wire_delay_correlation`) | 17.2% of nets over 200 um within 10% on the worst layer (Metal3) at global route; best 25.4% on an earlier run | 90% on every layer | Coupling is 50 to 68% of a long net's capacitance and follows from its neighbours, and the estimate's tree is not the detailed router's. Three recalibrations of the per-layer RC, the kit's extraction rules as the estimate and a spacing rule on long nets were tried. The medians are within 10% of 1, but the scatter stays (wire delay correlation record). |

Everything else that the requirements ask for is met on the release layout, as the table below
shows. The release carries the hand-off views (`make views`), the flow's defaults for the next
block with the flow guide, and the integration notes. Commits after f014aca change no RTL and no
layout: they add a bench trial and a proof for two mutants (run `mutants-4`) and documentation.

The RTL is frozen at commit 03027c3. From then on an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Targets and results

The layout figures come from run `final-2`: a clean clone of commit b975a92, built with `make
finish views THREADS=4`, then `make signoff THREADS=4 SIGNOFF_FLAGS=--record`, which ran the
sign-off command, `make measures` and `make check_views` (report excerpt in `runs/final-2.txt`,
figures in `runs/signoff.csv`). Run `release-1` repeated every figure from a clean checkout.

| Target | Specification | Measured (final-2) | State |
|---|---|---|---|
| Setup, every mode and corner, extracted, 5% OCV, 3% uncertainty | slack >= 0 | +1.207 ns (func, slow, block buffer skid gate enable) | met |
| Hold, every mode, slow and fast, 50 ps uncertainty | slack >= 0 | +0.105 ns (fast, `scan_in[15]` into the AHB reset synchronizer) | met |
| Slew, capacitance, fanout | Liberty's and 1 ns | electrical check passes, scan enable included | met |
| Port budgets from the mean clock arrival | 3.4, 3.9, 6.3 ns | sdc and constrained checks pass | met |
| Static IR drop per rail | 3% | 0.080% VDD, 0.065% VSS, supplies ideal at the TopMetal1 pins | met |
| Outline | die at most 3,750,000 um2 | 3,743,528 um2 (3868.56 x 967.68 um) | met |
| Starting utilization | 46% | 45.9% | met |
| Size | about 31,000 cells | 33,003 at synthesis; 30,837 without buffers and ties | 6.5% over the estimate at synthesis |
| Script cycles, ten scans, both passes | under 40,000 | 18,357 (pauses between passes 34,473) | met |
| First symbol after scan start | within 10 cycles | edge 8 or 9 wherever the first block has a symbol | met |
| Wire-delay correlation | 90% of nets over 200 um within 10%, per layer | 17.2% on the worst layer at global route | **missed** |
| Slack correlation, 1,000 worst endpoints, both modes | no more optimistic than routed by 0.291 ns | 0.044 ns after the tree, -0.294 ns (pessimistic) at placement | met |
| DRC, LVS, antennas | clean | clean (862 KLayout rules; 108,211 instances compared) | met |
| Coverage | 90% of lines and branches | 99.92% lines, 98.77% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; 19 of 20 in control after run `mutants-4` (commit cb07199) | met |
| Scan | every flop on a chain of at most 600 | 16 chains, shift simulation passes on all 16 | met |
| Hand-off views | agree with the block | 268 pins; timing within 5% or 50 ps, closest 47.0 ps inside | met |

The locked size limit, `cells = 62000`, is twice the requirements' estimate of about 31,000 cells.
The design is judged here against the requirements' figure.

## Running it

The test command is

    make ci

which `.ci/run` calls after installing what the tests import. It runs the model's tests, the
generated test cases against their generator, an independent decode of every case, the unit
testbenches, `signoff run signoff/pje.toml --only lock,design,bench,coverage,mutants`, and the flow
through detailed placement with the equivalence check, the early sign-off and the floorplan check.
On a clean clone of commit cb07199 with an empty environment it took 4 minutes 28 seconds (run
`ci-4`).

`make finish views` builds the layout, GDS, netlist, abstract, SPEF, SDC per mode and a timing
model per corner under `build/pje/`. `make signoff` rebuilds all of that and runs the sign-off
command, the project's own checks (`make measures`: the four-state reset check, the scan shift
simulation, the two correlations, the channel use and the floorplan check) and the views check
(`make check_views`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make bench` runs the
top-level testbench. A clean `make signoff THREADS=4` took 42 minutes in run `release-1`, most of
it in the sign-off command's DRC, and `signoff run signoff/pje.toml --release` 9 more.

Make `build/` a link to a folder outside the checkout if you want runs to survive a clean.

## What you need

- The installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS signs the
  block off, together with the project's own scripts.
- The synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their
  versions and steps. Everything that names them lies in `tools/`.
- OpenROAD, Verilator, Yosys and KLayout from the machine, the IHP SG13G2 kit under `$PDK_ROOT`, and
  Python 3 with NumPy and Pillow (Pillow only for the independent decode).

## Known weaknesses

- The layout tool's timer gives no slew to a net that case analysis holds constant or that a tie cell
  drives, so its repair cannot see them. Final-1 failed sign-off on the scan enable for that reason.
  The flow now builds the scan enable's and the resets' trees by plan, gives each tied pin its own tie
  cell, and checks the slew of the test ports' nets with the case analysis lifted; other constant nets
  that the case analysis makes inside the logic are not checked by the flow, only by sign-off.
- The bank gaps that review finding R7 asked for carry few nets on the east side (1 and 31) and at
  most 13.4% of Metal4 on the west, so their reason holds only in part (channel use record).
- At placement the estimate is pessimistic by 0.29 ns or more on every one of the 1,000 worst
  endpoints, and the placement goal of -0.485 ns is reported as missed (-0.816 ns); the placement
  margin of 1.45 ns was set on an earlier flow and a lower one was not tried.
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
