Release 1.9 record
==================

Release 1.9 repairs two defects of release 1.8: a write whose data phase ends while ``hresetn`` is already
low was performed with the bus's data, and the timing models read the setup of ``hresetn`` up to 1.8 ns longer
than the block. One new layout by the full flow on release 1.8's outline, pins, SRAM places and supply grid is
signed off at both speed grades. The figures are run release-1.9's unless a row names another run.

Defects and fixes
-----------------

Writes cut by ``hresetn``. The AHB side acts on the sampled reset at G, the third ``hclk`` edge with the pin
low, and the slave pushed a write whose data phase ended at G-2 or G-1 with the data on ``ahb_hwdata`` at that
edge, which a master in reset no longer drives. The write queue now takes the push as before but passes it to
the ``clk`` side two edges later, when the AHB reset's synchronizer shows the pin as it was at the push, and it
drops every write not yet committed at an edge with the sampled reset low. Full and empty still count every
pushed write, so a read still waits for all earlier writes. A posted write reaches the core two ``hclk`` cycles
later than before.

The timing models. Synthesis had folded the ``scan_mode`` bypass of the AHB reset's synchronizer into the
slave's output gates (an ``a21oi`` and a ``nand2``), which the timer does not prune with ``scan_mode`` low.
``pje_reset_sync`` now instantiates a ``sg13g2_mux2_1`` and a ``sg13g2_nand2b_1`` for the bypass. The run
scripts of the benches are locked and compile every file of ``rtl/``, so the two cells' simulation models
stand there, and the Makefile leaves them out of synthesis. Two other ways were tried and dropped: a
``SYNTHESIS`` switch around the cells failed the sign-off's design check (``rtl/tool_switches``, in a CI run
on 99de6c6 that was stopped after it), and
``set_dont_touch`` on the synchronizer instances gave an ``a21o`` for ``u_core_ready``'s bypass and an
inverter for ``u_ahb_reset``'s.

The new netlist did not close in the flow as it stood (trials below). Three flow changes and one synthesis
exception, each at a cause found in the paths, closed it:

* The tree stage's SRAM clocking. The SRAMs' own buffers, wired up onto the trunk, slowed the registers
  below it, and one branch point could be worth more than the 0.30 to 0.70 ns window. A tap buffer at the
  branch point now takes each move, the moves repeat until none is needed, and balance buffers take back a
  lead of more than 0.50 ns. The read registers are found through repair buffers.
* The round of repair on the global routes fixes slew before setup.
* Synthesis keeps the enable multiplexers of ``u_classify.window_copy``, ``u_classify.run_base_copy`` and
  ``u_scan_seq.cfg_*``, which behind gates of five or six bits launched the worst paths 0.4 to 0.6 ns late.

Commits
-------

============ ==================================================================================================
Commit       Change
============ ==================================================================================================
2f5bb89      Top bench: the AHB reset rule from G-2 and the write latency from the second ``hclk`` edge
d2d93d0      Top bench: writes cut by ``hresetn`` with the master's data gone from the fall
1d80373      The write queue's commit (RTL)
0e5eabf      Host bench: the rule from G-2, the master's data in reset, the write-cut sweep
8d10bdd      The bypass cells behind a ``SYNTHESIS`` switch (failed the sign-off's design check)
c40c2cb      Synthesis reads the RTL with ``SYNTHESIS`` defined
5fd4d57      Synthesis keeps the enable multiplexers of the classifier's copies and the configuration
99de6c6      The tree stage's SRAM taps, read registers through buffers, the repair round's order
0f7da98      Interface document, specification, design review, flow and testbench guides
e8a9573      The bypass cells for every tool, their simulation models in ``rtl/``
e18e82c      Synthesis reads the RTL without the define again
c0ce50a      Specification: the bypass cells
ef0a323      Sign-off configurations: the bypass crossing dropped; the build commit of run release-1.9
============ ==================================================================================================

Tests before and after
----------------------

Each new test was run on release 1.8's RTL (51ce98d) before the repair.

================================================ ============================================== =================
Test                                             Release 1.8's RTL                              Release 1.9
================================================ ============================================== =================
Top bench ``reset_ahb``, 32 writes cut by        FAIL: all 13 swept writes that ended at G-2 or  PASS (seed 11;
``hresetn`` (alone and behind six table writes), G-1 stored the bus data, and 2 table writes    also seeds 1 to 8
the master's data changed from the fall          that ended at G-2                              and 12, both
                                                                                                grades)
Host bench, 48 falls per kind over a write's     FAIL at seeds 1 to 4: 118, 113, 121 and 116    PASS at seeds 1
data phase, with and without wait states, bus    errors (foreign script and table values,       to 4
data changed at every edge in reset              read-backs)
Views check                                      3 misses of 69 a grade on ``hresetn`` (run     0 misses of 69
                                                 release-1.8)                                   a grade
================================================ ============================================== =================

One failing line of each on release 1.8's RTL::

  write cut 0: SCRIPT[3] 803bc6, expected 6bfcb6 (not performed, data phase ended at E+1, 0 waits)
  ERROR 111491.5 ns: script[10] written with 0x37d07f, the data of no issued write

The top bench's class counts at seed 11 (before G-2, at G-2, at G-1, G to H) are 9, 3, 4, 0 alone and 6, 2, 2,
6 behind the table writes. The host bench reaches 264, 24, 24, 24 without wait states and 120, 9, 8, 40 with
them at seed 1. The checks that derive from the write latency now count from the second ``hclk`` edge after the
data phase; every other check is as it was.

Trials
------

Each trial ran the flow stages named with ``THREADS=4`` in the main clone at 8.333 ns, from the netlist of the
state named. Timing is the flow's own, clock ``clk``.

======= ===================================== ================================================================
Trial   Change                                Result
======= ===================================== ================================================================
r19-f1  The repair's RTL with the bypass      tree stage failed: banks 2, 4 and 6 ended 0.212, 0.220 and 0.214
        cells                                 ns ahead of their read registers (bound 0.30); one branch point
                                              more would have passed 0.70 ns
r19-f2  A move past 0.70 ns padded back       tree stage failed: bank 6 at 0.700 ns; bank 0 fell from 0.517 to
                                              0.332 ns as the later SRAMs' moves loaded the trunk
r19-f3  Moves repeated until none is needed   tree passed, spread 0.324 ns; global route -1.348 ns, -1.669 ns
                                              after the repair round; stopped
r19-f4  ``u_block_buf`` kept between x 900    placement stopped: the region left 107.7% utilization to the rest
        and 2,900 um
r19-f5  ``u_eob_corr`` kept west of 700 um    placement -1.406 ns and two spare checks failed; dropped
r19-f6  Placement density 0.70 (0.60)         tree -0.215 ns, global route -0.733 ns, -1.396 ns after the
                                              round; no cause found for the density, not kept
r19-f7  Read registers through buffers, the   global route -1.348 ns, -1.048 ns after the round (f6's density:
        round's slew repair first             -0.733, -1.137 ns); stopped. Prints on this state: register
                                              spread 0.136 ns after the tree, 0.325 ns after the SRAM moves
r19-f8  Tree builder's ``-clone_clock_gates`` the same layout as f7: no copies made
r19-f9  Tree builder's ``-useful_skew 0.3``   the same layout as f7: the skew limit of 0.20 ns leaves it no
                                              room (CTS-0911)
r19-f10 Tap buffers for the SRAM moves        global route -1.295 ns, -1.022 ns after the round; stopped
r19-f11 The synthesis exception               tree spread 0.146 ns, global route -0.508 and -0.198 ns, routed
                                              +0.285 ns, after the ECO +0.292 ns; views check 0 misses at both
                                              grades. Without the taps (f11b): spread 0.218 ns, +0.339 ns
r19-f12 Bypass by ``set_dont_touch`` on the   ``u_core_ready``'s bypass an ``a21o``; placement -2.390 ns and a
        synchronizers, no cells               spare check failed; dropped
======= ===================================== ================================================================

The release's synthesized netlist is trial r19-f11's byte for byte, and so is its final DEF (SHA-256
``9293b1f5998c…``). Trial f11b closed with 0.047 ns more setup slack, but its tree missed the spread goal,
and the taps were kept.

The release run
---------------

A clean clone of the build commit ef0a323 in ``/work``, with ``build/`` linked to an empty folder under
``/var/cache``, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=4``. Its final DEF is trial r19-f11's byte for
byte. The sign-off command refused the ``pje`` run (``SIGNOFF ERROR: ... holds files that signoff did not write;
give another --out``): a first start of the release run, on c0ce50a, had been stopped with ``kill -9`` on the
processes that named its folders, but its sign-off process, whose command line named none, lived on, wrote into
the folder of the same path after the clone was made again, and interleaved its lines with the new make's log
until it ended (``SIGNOFF FAIL pje``, with the children that the kill had taken). The make went on with
``pje_120`` (``SIGNOFF PASS pje_120: 29 passed``), ``make measures`` (status 1 on the wire-delay correlation
alone: the four-state reset check, the shift simulation of all 16 chains, the slack and hold correlations, the
flow's own timing with the reset pins' delays, the channel use and the floorplan check passed) and ``make
check_views`` (status 0: 0 misses of 69 quantities at each grade, closest 0.0450 ns). With the stale folder
removed, ``signoff run signoff/pje.toml --record`` alone in the same clone gave ``SIGNOFF PASS pje: 29
passed`` (DRC 2,537 s), and both runs wrote their figures to ``runs/signoff.csv``. Then ``signoff run
signoff/pje_120.toml --release`` (13.0 minutes) and ``signoff run signoff/pje.toml --release`` (12.3 minutes)
gave ``SIGNOFF PASS pje_120: 30 passed`` and ``SIGNOFF PASS pje: 30 passed``, record 17 of 17 and goals 4 of 4 each. The
excerpts are ``runs/release-1.9-make.txt`` (with the interleaved lines marked) and ``runs/release-1.9.txt``.

``scripts/compare_base.py --new-spares`` of the release's final DEF against release 1.8's (run release-1.8's,
SHA-256 ``8262ec08f567…``) found the outline, pins, supply grid and the ten SRAM places the same, and counted
1,596 spare cells with their ties against 1,682 (76 groups against 85).

CI passed on c0ce50a (ci-32, 10 minutes 16 seconds) and on the build commit ef0a323 (ci-33, 9 minutes 58
seconds).

Figures against release 1.8
---------------------------

========================================= =========================== ===================================
Figure                                    Release 1.8                 Release 1.9
========================================= =========================== ===================================
Worst setup, sign-off, func slow          +1.666 ns at 103 MHz,       +1.645 ns at 103 MHz,
                                          +0.333 ns at 120 MHz        +0.312 ns at 120 MHz
Worst hold, sign-off, fast                +0.047 ns                   +0.031 ns at both grades
Flow's own final timing at 8.333 ns,      slow +0.320 / +0.096 ns,    slow +0.292 / +0.131 ns,
kit's views, setup / hold                 fast +3.278 / +0.032 ns     fast +3.226 / +0.034 ns
Power, bench workload, typical            8.235 mW at 103 MHz,        8.692 mW at 103 MHz (goal 9.0),
                                          9.306 mW at 120 MHz         9.838 mW at 120 MHz (goal 10.2)
Clock power at 103 MHz                    3.606 mW                    3.933 mW
Cell area                                 763,922 um2                 768,756 um2 (goal 775,000)
Cells at synthesis                        31,393                      31,118
Wire length                               3,529,390 um                3,550,511 um
Slack correlation, placement, after tree  0.099, 0.103 ns             0.087, 0.135 ns (limit 0.250)
Wire-delay correlation, worst layer       21.7%                       19.7%
Coverage, lines and branches              99.31%, 98.25%             99.32%, 98.25% at both grades
Mutants, all and control                  29 of 30, 19 of 20          29 of 30, 19 of 20 (survivors 22, 90)
Static drop, VDD and VSS                  0.050%, 0.054% (0.058%,     0.055%, 0.058% at both grades
                                          0.054% at 120 MHz)
Views check                               3 misses a grade on         0 misses, closest 45.0 ps
                                          ``hresetn``, -1.480 ns
Register spread after the tree stage      0.182 ns                    0.146 ns (goal 0.20)
SRAM leads over their read registers      0.40 to 0.62 ns             0.40 to 0.47 ns
Spare groups                              85                          76, gates within 327.6 um of an
                                                                      ungated leaf with room
Reset pin to first stage, slow / fast     ``rst_n`` 0.943 / 0.419 ns, ``rst_n`` 0.823 / 0.369 ns,
                                          ``hresetn`` 0.465 / 0.194   ``hresetn`` 0.694 / 0.307 ns
========================================= =========================== ===================================

The synthesized netlist has 275 cells fewer than release 1.8's, and 8 more registers (the queue's committed
pointer and its two pending bits); the cell area rises by 4,834 um2 and stays within its goal. Power rises by
0.457 mW at 103 MHz, 0.327 mW of it in the clock: the 51 registers that synthesis no longer gates are clocked in
every cycle, and the tree is new and carries the SRAMs' taps and pads. How the rise splits between these was
not measured.

What failed or went unchecked
-----------------------------

* The proof ``tests/proofs/pass_start.ys`` (that mutant 90 changes no output) finds a counterexample with the
  installed Yosys, on release 1.8's RTL as on this one. It was not traced.
* The library cells' simulation models stand in ``rtl/``, since the locked run scripts of the benches compile
  every file of ``rtl/`` and only the clock gate's model beside them; the Makefile keeps them out of synthesis.
* The round of repair on the global routes, with the slew repair first, still lost 0.40 ns on trial r19-f7's
  density-0.70 layout; not traced. The synthesis exception names its registers from this netlist's paths.
* The top bench's earlier reset trials keep driving the write's own data through ``hresetn``; its write-cut
  trials and the host bench model a master in reset. The host bench's foreign-data check compares with every
  value issued, not per address.
* No bench simulates a synchronizer stage that resolves late, so E and G one edge later are not exercised.
* The first start of the release run on c0ce50a was stopped; its surviving sign-off process is described
  above. Its lines in the make log are not figures of this release.
* The power rise's split between the ungated registers and the new tree was not measured.
