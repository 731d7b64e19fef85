Release 1.7 record
==================

Release 1.7 is one new layout of the block, closed at 120 MHz (8.333 ns) and signed off at both speed grades
of ``clk``, 103 MHz and 120 MHz, on release 1.6's outline, pins, SRAM places and supply grid. Each SRAM is
clocked 0.40 ns ahead of its read registers by the tree stage, and the block buffer's three large clock gates
are split into groups. The figures are run release-1.7's unless a row names another run.

Commits
-------

============ ==================================================================================================
Commit       Change
============ ==================================================================================================
61d7cb8      The lock's 120 MHz limits, ``signoff/pje_120.toml``, the grade in the functional constraints
             (``PJE_GRADE``), both configurations in ``make signoff``, ``early`` and CI, the slack
             correlation's limit from the period, ``scripts/grade_classes.tcl``
d67060d      The speed grade plan (specification, Speed grades), before any flow change
1a251c1      RTL: the block buffer's block, skid and holding gates split into 16, 8 and 8 gates
aeabaef      Views at both grades and their check (helper's branch)
fd442f1      Tree stage: the SRAM lead; reset trees take the root's other loads
9dadc87,     The route length study and the ECO stage's buffers sized by timing (helper's branch)
43e147b
c9f5a42      Stage margins derived again at 8.333 ns
8b2dd76      The grade review (G1 to G4) and its closures in the tree stage
85c8406      ``scripts/flow_timing.tcl`` in the measures
242b4d6,     Clock tree guide, tools list; 67d3588 is the build commit of run release-1.7
67d3588
============ ==================================================================================================

The grade plan's classes
------------------------

The setup endpoints within 0.3 ns of zero at the slow corner at 8.333 ns, by class, as the sign-off timed them:
release 1.6's layout (run r16-120) and release 1.7's (run release-1.7, ``pje_120``).

================================ =========================== ===========================
Class                            Release 1.6: near, failing, Release 1.7: near, failing,
                                 worst                       worst
================================ =========================== ===========================
Bank read                        352, 0, +0.000 ns           0, 0, +0.321 ns
Read bus onward                  0                           0, 0, +2.122 ns
Flush decision and run count     25, 1, -0.016 ns            0, 0, +0.815 ns
Clock-gate enables               5, 2, -0.191 ns             0, 0, +0.819 ns
Port paths                       0                           0, 0, +1.255 ns
Other paths                      14, 0, +0.075 ns            0, 0, +0.885 ns
================================ =========================== ===========================

No setup endpoint of release 1.7 lies within 0.3 ns of zero at 8.333 ns. The bank reads are now the worst
class, as the plan meant them to be.

Trials
------

Each trial is the full flow at 8.333 ns from synthesis. The figures are the flow's own at the end of the ECO
stage (kit's cell views, its own extraction), the sign-off's setup and hold where it timed the trial
(``--only`` runs), power at the typical corner on the bench workload, and the cell area in the flow's count.

===== ============================ =============================== ============================== ========== ============
Trial Change and reason            Flow: WNS, TNS, hold (ns)       Sign-off at 120 / 103 MHz      Power (mW) Area (um2)
                                                                   setup, hold (ns)               120 / 103
===== ============================ =============================== ============================== ========== ============
t1    The grade's constraints      stopped at global route: WNS    not run                        not run    not run
      alone, to see the paths      -1.785 with the 0.36 margin,
                                   TNS -215.5; after the tree the
                                   bank reads -0.160 and the block
                                   gate's enable -0.736
t2    SRAM lead 0.40 ns (bank      +0.147, 0, +0.033               +0.179, +0.051 /               not run    760,448
      reads), gates split (gate                                    +1.512, +0.051; one fanout
      enables, lead 1.32 ns)                                       of 11 failed
t3    Reset trees take the root's  +0.151, 0, +0.032               +0.182, +0.051 /               9.267 /    760,455
      other loads (the fanout)                                     +1.515, +0.051                 8.190
t4    Stage margins 0.75 and 0.39  +0.293, 0, +0.033               +0.321, +0.046 /               9.332 /    758,499
      ns, measured on t3                                           +1.654, +0.046                 8.247
t5    Tree stage passes over full  t4's final DEF byte for byte    as t4                          as t4      as t4
      nets and checks the lead
      bounds (review G1, G2)
===== ============================ =============================== ============================== ========== ============

t1 showed where the time goes. The gate over the block register's 847 registers sat 1.319 ns ahead of them, and
those over the skid and holding slots' 419 registers 1.10 ns, while gates over 32 to 75 registers sat about
0.65 ns ahead. The classifier's decision reaches these enables in the same cycle, so the lead came straight
off the path. The flush decision and the classifier's other paths, which missed by up to 0.43 ns on release
1.6's layout in the flow's view, met after synthesis at the grade's period, so their RTL did not change.

The margins of t4 lowered the placement margin from 1.05 to 0.75 ns. Placement repaired less (its WNS with the
margin read -0.59 ns against -1.10 ns in t3), the routed slack rose from +0.151 to +0.293 ns, and the cell area
fell by about 2,000 um2.

The release run
---------------

A clean clone of the build commit 67d3588 in ``/work``, with ``build/`` linked to an empty folder under
``/var/cache``, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in 93 minutes. The flow rebuilt trial
t4's final DEF byte for byte. The sign-off command gave ``SIGNOFF PASS pje: 29 passed`` and ``SIGNOFF PASS
pje_120: 29 passed`` (DRC 2,632 s and 2,748 s), and wrote both
configurations' figures to ``runs/signoff.csv``. ``make measures`` ended with status 1 on the wire-delay
correlation alone (16.1% on the worst layer against 90%, the pending row): the four-state reset check, the
shift simulation of all 16 chains, the slack and hold correlations, the flow's own timing, the channel use and
the floorplan check passed. ``make check_views`` passed at both grades. Then ``signoff run signoff/pje.toml --release`` (17.7 minutes) and
``signoff run signoff/pje_120.toml --release`` (14.8 minutes) in the same clone gave ``SIGNOFF PASS pje: 30
passed`` and ``SIGNOFF PASS pje_120: 30 passed``, record 17 of 17 and goals 4 of 4 each. ``make
doc/layout.png`` drew the picture. The excerpts are ``runs/release-1.7-make.txt`` and ``runs/release-1.7.txt``.

``scripts/compare_base.py --new-spares`` of the release's final DEF against release 1.6's (run release-1.6,
rebuilt from 63b7966, SHA-256 ``31d27565…``) found the outline, pins, supply grid and the ten SRAM places the
same, and counted 1,638 spare cells with their ties against 1,827 (78 groups against 87); the floorplan check
holds the spares to the plan's rules.

Figures against release 1.6
---------------------------

========================================= ======================= ===================================
Figure                                    Release 1.6             Release 1.7
========================================= ======================= ===================================
Worst setup, sign-off, func slow          +1.142 ns at 103 MHz    +1.654 ns at 103 MHz,
                                                                  +0.321 ns at 120 MHz
Worst hold, sign-off, fast                +0.043 ns               +0.046 ns at both grades
Flow's own final timing at 8.333 ns,      slow setup -0.609 ns    slow +0.293 / +0.123 ns,
kit's views, setup / hold                 (run r16-120)           fast +3.229 / +0.033 ns
Power, bench workload, typical            8.136 mW at 103 MHz     8.247 mW at 103 MHz (goal 9.0),
                                                                  9.332 mW at 120 MHz (goal 10.2)
Cell area                                 761,549 um2             758,499 um2 (goal 775,000)
Cells at synthesis                        30,785                  30,821
Wire length                               3,720,110 um            3,468,282 um
Slack correlation, placement, after tree  0.134, 0.133 ns         -0.031, -0.013 ns (limit 0.250)
Wire-delay correlation, worst layer       21.4%                   16.1%
Coverage, lines and branches              99.92%, 98.81%          99.92%, 98.82%; at 120 MHz
                                                                  99.69%, 98.63%
Mutants, all and control                  29 of 30, 19 of 20      29 of 30, 19 of 20
Static drop, VDD and VSS                  0.0625%, 0.052%         0.035%, 0.035%
Views check, closest margin               47.9 ps                 40.0 ps, both grades
Spare groups                              87                      78
========================================= ======================= ===================================

The power at 103 MHz rose by 0.111 mW over release 1.6. ``scripts/power_breakdown.py`` on the release's
power run at 103 MHz puts +0.054 mW in the clock gates (the block buffer's 29 more gates run on every edge),
+0.028 mW in the clock trees and +0.024 mW in the buffers added in layout; the flops, logic and SRAMs are
within 0.007 mW of release 1.6. The placement margin's lower repair took about 2,000 um2 off the cells
(trials t3 and t4).

What failed on the way
----------------------

* t1 stopped before detailed routing, as the flow does on a missed goal at global route.
* t2 failed the sign-off's fanout check on the core reset's root net (11 pins against 8): placement's repair
  had left 10 logic loads beside the reset tree's top buffer, where no later repair looks.
* The review found that two banks led by less than the plan on t2 (G1) and that the lead limit was only
  reported (G2). Both are closed in the tree stage and seen to fail on a bad setting.

Not checked
-----------

* Trial t2's power and the hold correlation of t1 and t2 were not measured.
* A placement change for the band's congested stretch (route length record) was not tried.
* The spread of the register arrivals after the tree is 0.244 ns against the tree stage's goal of 0.20 ns; the
  stage only reports it (clock tree guide).
