Release 1.3 record
==================

Release 1.3 is the new base layout: release 1.2's function built from the sources by the full flow, on
release 1.1's outline, pins, floorplan, grid and clock plan, with spare cells for metal-only changes. The
spare cell plan and its trials have a record of their own (spare cell record). This record gives the
count's adder, the pins, what the release runs found, and the figures against release 1.2.

The count's adder
-----------------

The count's 20-bit adder was a ripple carry because synthesis sizes each carry network by the slack it
sees, and the sum from the beat register reached the count at 7.04 ns with 2.15 ns to spare, so the
smallest network was chosen. No synthesis setting selects an adder's structure, and a higher effort, an
added derate or a longer wire estimate each left the sum a ripple while changing the rest of the netlist
by up to 720 cells. The RTL now splits the sum: the beat is added to the low four bits, and the upper
sixteen bits take either their own value or their increment, selected by that carry. The increment depends
on the count register alone, so its carry chain runs beside the low sum, and the longest path into the count
falls from 7.04 ns to 4.80 ns at synthesis (slack from +2.15 to +4.37 ns). The count's register, clear,
enable and update edge are unchanged, and the synthesized netlist was proved equivalent to both the new and
the previous RTL. Cells at synthesis went from 31,152 to 31,211 in that run and standard-cell area from
548,556 to 549,186 um2, within the spread of different synthesis draws.

In the release layout the count is no longer among the worst paths: the worst setup path is bank 3's read data into its register, at +1.384 ns.

======================================== ================= =================
Path into the count (synthesis, slow)    Before            After
======================================== ================= =================
Arrival at ``u_regs.scan_bytes[19]``     7.040 ns          4.803 ns
Slack                                    +2.148 ns         +4.375 ns
Cells feeding the count's flops          72                65
======================================== ================= =================

Pins
----

The first build of the release flow placed 236 of the 266 signal pins elsewhere than release 1.1 had them,
because the pin placer places them from the netlist, which had changed. The chip's wiring meets the pins of
release 1.1, so the floorplan now places every signal pin from ``flow/pje/pins.tcl``, which
``scripts/pin_places.py`` writes from release 1.1's final DEF, built from commit 3d94760 with 4 threads
(SHA-256 ``4050288f...6a34ea7``, the same as release 1.1's own). ``make check_floorplan`` holds each pin to
that file. Against that build, the release layout has the same die, the same pin shapes and layers, the same
macro places and orientations and the same special nets.

Release runs
------------

The first release run, from a clean clone of 2a67f8d, failed the power goal alone::

   FAIL  goals        3 of 4 items passed, 0 s
   figures: ... cell_area_um2=7.5964e+05 ... power_mw=11.009 ... setup_slack_ns=1.1871 hold_slack_ns=0.037824
   SIGNOFF FAIL pje (not signed off): 28 passed; failed: goals

The clock tree drew 0.17 mW more than release 1.1's, with 139 ``sg13g2_buf_16``. The tree builder is now held
to buffers up to ``sg13g2_buf_8`` (spare cell record, trial ctsB), and the second run passed.

Run release-1.3 is that second run: a clean clone of fd49656 in ``/work``, with ``make signoff
SIGNOFF_FLAGS=--record THREADS=4`` (2,086 s), which built the layout, ran the sign-off command, ``make
measures`` and ``make check_views``::

   SIGNOFF PASS pje: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   X CHECK PASS
   FIGURE scan_chains_passed 16/16
   FIGURE wire_delay_within_10pct 21.2%      (FAIL)
   FIGURE slack_optimism_worst 1.055 ns      (FAIL)
   FIGURE hold_optimism_worst 0.239 ns
   FIGURE channel_use_worst 31.4 south-west Metal4
   FIGURE view_timing_margin 0.0471 ns

``make measures`` failed on two measures, both listed in ``signoff/pending``: the wire delay (21.2% of the
long nets within 10% on the worst layer, against 90%) and the slack correlation at placement. Nine endpoints
in ``u_block_buf``, behind long buffered nets from the sequencer, read up to 1.055 ns better at placement
than routed, against 0.291 ns. On the worst, the clock tree stage's repair sized an inverter of the path down
from ``sg13g2_inv_8`` to ``sg13g2_inv_4`` after the estimate, and the routed path keeps 2.501 ns of slack.
After the tree the estimate is within 0.188 ns. The first run, with ``sg13g2_buf_16`` in the tree, read
0.150 ns. A trial that held the clock tree stage's repair from sizing cells down (sd) read 1.148 ns with 69
endpoints over, and three further tree settings (V1 to V3) failed the spare clock rule, a gate 319 to 328 um
from an ungated clock net with room, so their correlation was not measured (spare cell record). ``make check_views`` passed. ``make signoff`` ended with status 1. Then ``signoff run
signoff/pje.toml --release`` ran in the same folder (670 s)::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=7.571e+05 ... power_mw=10.333 ... setup_slack_ns=1.384 hold_slack_ns=0.043913
   SIGNOFF PASS pje: 30 passed; not applicable: frozen, rebuilt, levels, faults

The excerpts are ``runs/release-1.3-make.txt`` and ``runs/release-1.3.txt``, and the first run's
``runs/release-1.3-first-make.txt``.

Against release 1.2
-------------------

=================================================== ===================================================== =========================================================================== ========================
Figure                                              Release 1.2                                           Release 1.3                                                                 Run
=================================================== ===================================================== =========================================================================== ========================
Cells at synthesis (sign-off's count)               31,142                                                31,201                                                                      release-1.2, release-1.3
Registers                                           6,484                                                 6,484, and 82 unused spare flops                                            release-1.2, release-1.3
Spare cells with their ties (flow's count)          none                                                  82 groups, 1,394 spares and 328 ties, 21,871 um2                            release-1.3
Worst setup slack (sign-off, func, slow)            +0.802 ns, the count's adder                          +1.384 ns, bank 3's read data into its register                             release-1.2, release-1.3
Worst hold slack (sign-off, fast)                   +0.085 ns                                             +0.044 ns, histogram write data into its SRAM                               release-1.2, release-1.3
Power, bench workload, typical corner               10.845 mW                                             10.333 mW (goal: at most 11.0)                                              release-1.2, release-1.3
Standard-cell area without fill                     733,493 um2                                           757,100 um2 (goal: at most 762,000)                                         release-1.2, release-1.3
Utilization, cells over the core less the macros    51.6%                                                 53.3%, 51.7% without the spares                                             release-1.2, release-1.3
Static IR drop, VDD and VSS                         0.041%, 0.039%                                        0.064%, 0.038%                                                              release-1.2, release-1.3
Wire-delay correlation, worst layer at global route not run on the ECO layout (13.8% on release 1.1's)    21.2% within 10% (target 90%)                                               release-1.1, release-1.3
Slack correlation, worst optimism of the estimate   not run on the ECO layout (release 1.1's pessimistic) 1.055 ns at placement on 9 endpoints (limit 0.291), 0.188 ns after the tree release-1.1, release-1.3
Scan chains, shift simulation                       16 of 16 pass, chain 11 at 441 flops                  16 of 16 pass, at most 418 flops, spare flops off the chains                release-1.2, release-1.3
Coverage, lines and branches                        99.92%, 98.80%                                        99.92%, 98.80%                                                              release-1.2, release-1.3
Mutants, all and control                            29 of 30, 19 of 20                                    29 of 30, 19 of 20                                                          release-1.2, release-1.3
Hand-off views against the block                    0 misses, closest 48.4 ps inside                      0 misses, closest 47.1 ps inside                                            release-1.2, release-1.3
Pins, outline, macros, grid                         release 1.1's                                         release 1.1's (compared with a build of 3d94760)                            release-1.3
=================================================== ===================================================== =========================================================================== ========================

Not checked
-----------

* No metal-only change was made on this layout. The review timed the expected changes in memory with the
  placement estimate on trial spares-2, and the next job makes the first real one.
* The spare clock rule measures distance only. A leaf's arrival against the registers that a new bit
  talks to is left to the change itself (design review, R2).
* Scan capture in test mode is not simulated; the shift simulation and the gate-level bench runs are.
