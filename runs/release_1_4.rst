Release 1.4 record
==================

Release 1.4 is release 1.3's base layout with the slack correlation at placement met again. The
requirements' targets ask that slack at placement and after the clock tree, margins
included, be no more optimistic than routed, extracted slack by more than 3% of the period, 0.291 ns in the
functional mode, on the 1,000 worst routed endpoints. Run release-1.3 read 1.055 ns at placement on 9
endpoints in ``u_block_buf``. This record gives the trace of those paths, the cause that it shows, the fix,
every trial with its power and area, and the release run.

The trace
---------

``make slack_trace`` (``scripts/slack_trace.sh``, ``.tcl`` and ``.py``) takes the endpoints where ``make
measures`` found placement most optimistic and times each at three databases of one run, each in a session
of its own and exactly as the measure does: ``4_detail_place`` with ideal clocks, the planned clock gate leads
and the placement estimate; ``5_cts`` with the built tree and the same estimate; ``final`` with the routed
layout and its slow extracted SPEF. It writes each endpoint's worst routed path and, at placement and after
the tree, the worst path from the same startpoint, term by term: launch and capture clock arrival,
reconvergence, setup time, clock-to-output, data path split into cell and wire delay, and for every cell its
size at each stage, its place, its delay and the wire delay after it, and its net's pins, half-perimeter and
routed length. The constraints put a 5% late derate on cell and net delays at every stage, so the derate does
not change between stages; the stage margin does (1.05 ns at placement, 0.36 ns after the tree, none routed).

The full tables are committed as generated:

* ``runs/slack_trace_release-1.3.txt``: the 12 endpoints of run release-1.3 where placement was most
  optimistic, the 9 over the limit among them;
* ``runs/slack_trace_sd.txt``: the 12 worst of trial sd (release 1.3's spare cell record);
* ``runs/slack_trace_release-1.1.txt``: release 1.1's layout (a build of 3d94760) on the same 12 endpoints as
  release 1.3;
* ``runs/slack_trace_release-1.4.txt``: the 12 endpoints of run release-1.4 where placement is most
  optimistic.

The nine endpoints of run release-1.3, each with its worst path at placement against its worst routed path
(slack in ns, margins included):

=================================== ============================ ========== ======= ========= ============
Endpoint (``u_block_buf.``)         Worst routed path from        Placement  Routed  Optimism  Cells, new
=================================== ============================ ========== ======= ========= ============
``t_data[189]``                     ``u_scan_seq.cfg_al[0]``      3.556      2.501   1.055     28, 16
``block_data[603]``                 ``u_scan_seq.cfg_dc``         2.811      2.352   0.459     22, 18
``t_data[188]``                     ``u_scan_seq.cfg_al[0]``      2.943      2.536   0.407     28, 16
``block_data[612]``                 ``u_scan_seq.cfg_dc``         2.820      2.422   0.398     22, 18
``block_data[614]``                 ``u_scan_seq.cfg_dc``         2.802      2.410   0.392     22, 18
``block_data[611]``                 ``u_scan_seq.cfg_dc``         2.814      2.425   0.389     22, 18
``block_data[600]``                 ``u_scan_seq.cfg_dc``         2.783      2.413   0.370     22, 18
``t_data[256]``                     ``u_scan_seq.cfg_al[2]``      3.019      2.672   0.347     27, 19
``t_data[187]``                     ``u_scan_seq.cfg_al[0]``      2.848      2.529   0.319     28, 16
=================================== ============================ ========== ======= ========= ============

"Cells, new" gives the cells of the routed path and how many of them the placement path from the same
startpoint did not pass. Every one starts at a configuration register of the sequencer, whose value fans out
to many registers of the block buffer through a tree of buffers and inverters.

The worst, ``t_data[189]`` from ``cfg_al[0]``, term by term (ns):

============================== ========== ========== ========
Term                           Placement  After tree Routed
============================== ========== ========== ========
Slack                          3.943      2.535      2.501
Stage margin                   1.050      0.360      0
Launch clock at ``CLK``        0 (ideal)  2.109      2.078
Clock to output                0.385      0.424      0.418
Data path                      3.643      5.573      6.032
  in cells                     3.209      5.243      5.493
  in wires                     0.434      0.330      0.539
Capture clock                  0 (ideal)  1.880      1.914
Reconvergence (crpr)           0          0.073      0.070
Setup time                     0.396      0.368      0.370
Cells on the path              15         28         28
  of which buffers, inverters  13         26         26
Nets' half-perimeter, um       4,072      3,940      3,940 (4,625 routed)
============================== ========== ========== ========

From placement to the tree the slack falls by 1.408 ns although the margin falls by 0.690 ns, so the path lost
2.098 ns: 1.930 ns in the data path, 0.156 ns in the clocks (launch 0.229 ns after capture, less 0.073 ns of
reconvergence), 0.039 ns in clock to output, and 0.028 ns came back in setup time. From the tree to the routed
layout it loses 0.034 ns more, with the margin of 0.36 ns gone: after the tree the estimate tracks the routed
path. The cell table shows what changed in the data path: 16 of the 28 routed cells were not on the placement
path, although all 16 stood in the placement database on other branches of the same trees (buffers of
placement's repair and of synthesis), 3 of its cells (``rebuffer9633``, ``rebuffer9500``, ``rebuffer9501``)
are no longer on it, five were resized (``rebuffer12028`` from ``sg13g2_inv_8`` to ``sg13g2_inv_4``, which
release 1.3's record named, and four up), and ``rebuffer9755`` moved from x = 548 to x = 1,449 um. Between x =
413 and 492 um the new path runs through 13 buffers in a row, 11 ``sg13g2_buf_1`` that each drive two to four
pins, about 0.13 ns apiece, and two ``sg13g2_buf_2`` that drive eight and nine. The tree and routed paths hold
the same 28 cells with the same sizes, so routing and the ECO changed nothing on it. ``block_data[603]`` from
``cfg_dc`` is the same in kind: after the tree its net runs as a chain of 12 buffers across the band from x =
2,822 to 78 um, each stop 80 to 140 um from the last and driving 5 to 9 pins, in place of the 19 cells of the
placement path.

The candidates, ruled in or out by these figures:

============================================ ========= ===================================================
Candidate                                    Verdict   Figures
============================================ ========= ===================================================
The spare step, after placement's repair     out       The groups are placed inside the placement stage,
                                                       so the placement database that the measure times
                                                       already holds them. No spare is on a traced path.
                                                       Of the cells on both the placement and the routed
                                                       paths, all but eight moved by 3.8 um or less;
                                                       those eight buffers and inverters moved by 8 to
                                                       913 um at the tree stage, by its repair.
Placement repair's buffers, and what         in        They are what the tree stage rebuilt. It took 3 of
later stages did with them                             them off the worst path, strung 16 cells from
                                                       other branches of the same trees into it, sized 5
                                                       and moved 8. Routing and the ECO changed none of
                                                       it.
Arrival at the gated launch branch against   in, in    ``cfg_*`` are clocked behind ``clockgate$_53``; the
the ideal arrival that placement plans       part      launch comes 0.229 ns after the ungated capture
                                                       register, 0.156 ns net of reconvergence, where
                                                       placement times both at the ideal edge. Alone it
                                                       stays within the limit.
Tie cells shared over 80 um                  out       No tie cell on any traced path at any stage.
The tree stage's repair                      in, the   With only 4 ends failing (at clock gates' enables,
                                             cause     -0.672 ns), the setup repair sized 4,475 cells
                                                       (2,967 up, 1,508 down), took out 1,032 buffers and
                                                       put in 873. It rebuilt the configuration
                                                       registers' trees into chains of the smallest
                                                       buffers for area; 1.930 of the 2.098 ns lost on
                                                       the worst path are that data path.
============================================ ========= ===================================================

Why the flow let it change: the tree stage ran the layout tool's setup repair with every move free. Before
detailed routing that repair sizes all cells together for slack and area and rebuilds buffer trees on paths
that met, as its own message says (``tools/README.rst``, the repair options), and the flow held nothing of
the structure that placement had timed. Placement's estimate of a path that the repair later rebuilds is an
estimate of another netlist.

Trial sd, which held the repair from sizing down, shows the same cause more strongly: its repair took out
1,256 buffers and put in 853, and the paths from ``cfg_refine`` into ``block_data[545]`` and its neighbours grew
from 15 cells and 3.67 ns at placement to 27 cells and 5.70 ns routed (21 of them new), 1.148 ns optimistic.
With sizing down barred, the repair bought its area by rebuffering alone.

Release 1.1's layout, traced on the same endpoints, was pessimistic on every one, by 0.647 to 1.235 ns. Its
tree stage's repair also took out 764 buffers and put in 572, but not on these nets: the worst paths into them
(from ``u_bank3.rd_data[32]``, ``cfg_refine`` and others) kept every cell from placement to routing on 10 of
the 12 (12 to 18 cells, 0 new), and the other two, with 10 and 16 new cells, stayed pessimistic too. So
release 1.1 met the target because the rebuild fell elsewhere, not because the flow held the structure; which
nets it reaches changes with the layout.

The fix
-------

The tree stage's setup repair now sizes cells and neither puts in nor takes out buffers
(``::flow(cts_setup_scope) sizes_only`` in ``flow/pje/setup.tcl``, with its basis beside it). The flow
library names the scope and takes the layout tool's options for it from ``tools/layout_options.tcl``
(``repair_options`` in ``flow/lib/setup.tcl``), which stops the stage on a scope that the hook does not
define; that was seen once with a scope ``bogus``. Placement's buffer trees then stand through the tree
stage, and the paths that placement timed are the paths that are routed. The four ends that fail after the
tree are clock gates' enables, which sizing alone repairs (+0.234 ns at the tree stage with its margin).

The round of setup repair that the global route stage runs when a clock misses its goal there had every move
free too, and in trial fc1 it made the same rebuild one stage later (below). It now takes the scope
``::flow(groute_setup_scope)``, ``sizes_only`` (commit 21539f3). It does not run on this layout: trial fx2 of
that flow gave fx1's final DEF bit for bit. Trial fc2, with the tree stage held to failing paths so that the
round ran, sized 1,556 cells there, left -0.467 ns against the goal of -0.360 ns, and the flow stopped before
detailed routing, as it does on any missed goal.

The trace shows no cause that the whole block shares, so the placement margin (1.05 ns) is left as it is.

Trials
------

Each trial is a full flow run from synthesis with 4 threads in a run folder of its own, with ``make
measures``; power is the sign-off command's power check on the trial's layout (``--only power``), area the
standard-cell area after the ECO stage, which is the sign-off's figure. Slack correlation: worst optimism in
the functional mode at placement and after the tree. Runs fc1 to fx1 are of commit c11665f's flow with the
scope that the row names; fx2 and fc2 of commit 21539f3's, with the global route stage's repair held to
sizing.

======== ================================= ============= ============= ======== =========== ===================
Trial    Tree stage's setup repair         Placement     After tree    Power    Cell area   Result
                                           (ns)          (ns)          (mW)     (um2)
======== ================================= ============= ============= ======== =========== ===================
base14   every move (scope all)            1.055, 9 over 0.187         10.333   757,100     release 1.3 bit
                                                                                            for bit (final.def
                                                                                            ``d63768a9…``)
fc1      failing paths alone               0.070         0.421, 8 over 10.349   761,337     failed: repaired
         (scope failing)                                                                    nothing at the
                                                                                            tree (-0.556 ns
                                                                                            left); routing's
                                                                                            repair did it
q1f      no buffer taken out               0.274         -0.011        10.354   760,025     within by 0.017
                                                                                            ns; 451 buffers
                                                                                            put in on paths
                                                                                            that met
q4f      sizing and buffering moves only   0.237         0.275         10.340   759,994     within by 0.016
                                                                                            ns
fx1      sizing alone (scope sizes_only)   0.019         -0.002        10.358   761,152     chosen
fx2      sizing alone, and sizing alone    not run       not run       fx1's    761,152     fx1's final DEF bit
         on the global routes                                          layout               for bit; measures
                                                                                            and power not run
fc2      failing paths alone, and sizing   not reached   not reached   not      not         stopped at global
         alone on the global routes                                    reached  reached     route, -0.467 ns
                                                                                            against -0.360
======== ================================= ============= ============= ======== =========== ===================

Before these, the three tree-stage settings were timed from one placement at the tree stage alone (trials q1,
q2 and q4, the placement against the tree on the 1,000 worst endpoints after the tree, against 0.866 ns with
every move free): no buffer taken out 0.488 ns, sizing alone 0.213 ns, sizing and buffering moves 0.564 ns.
Sizing alone was the only one with room on both stages, and the full runs bore that out.

The worst paths of each trial, from ``make slack_trace`` on its run folder: in fc1 the tree stage left the
four ends missing, the global route stage then missed its goal (-1.122 ns) and ran its own setup repair,
which has every move free and took out 450 buffers and put in 608, so the same rebuild came one stage later:
after the tree the estimate was 0.421 ns optimistic on ``u_block_buf.block_data[510]`` and seven of its
neighbours. In q1f the worst is ``cfg_al[0]`` into ``u_block_buf.t_data[357]`` (2 of 18 cells new, 8
resized), and in q4f ``cfg_dc`` into ``u_block_buf.h_data[355]`` (1 of 18 new, 4 resized): the same nets,
rebuilt less. In fx1 the worst are clock gates' enables from ``u_scan_seq.pass_start`` (0.019 ns), and the
configuration registers' paths keep their placement cells. q2 had fx1's setting, so its full run is fx1.

In the shift mode fx1 reads -0.198 ns at placement and -0.054 ns after the tree. At sign-off's slack check
(``--only slack,electrical,clocks,corners,parasitics``) fx1 passed with setup +1.023 ns and hold +0.047 ns.
Its worst setup paths are the enables of the block buffer's hold and skid clock gates (+0.647 ns in the
flow's routed timing), where release 1.3's was bank 3's read data.

The cost of the fix is 4,052 um2 of cells (761,152 against 757,100 um2) and 0.025 mW, since the repair no
longer recovers area by rebuilding buffer trees, and 0.36 ns of routed setup slack. The cell area is 848 um2
within its goal of 762,000 um2.

The base
--------

The fix changes no stage before the tree and not the tree builder, so the outline, pins, macros, grid and
clock plan are release 1.3's (the check against its final DEF is under Release run), and every spare rule held
at detailed placement, finish and ``make check_floorplan``: 82 groups of 17 cells of 12 kinds, ties within
35.6 um, every control register with a whole group within 90.6 um (limit 100), 4 groups by the ``hclk``
registers, and the ungated clock leaves with room within 296.6 um of every spare gate (limit 300), as in
release 1.3. The spare clock-leaf rule did not fail, so no change to it, and no review of one, was needed.
Review findings R2, R9 and R11 stand as release 1.3 left them.

Release run
-----------

Run release-1.4 is a clean clone of 32c5f99 in ``/work``, with ``make signoff SIGNOFF_FLAGS=--record
THREADS=4`` (2,080 s), which built the layout, ran the sign-off command, ``make measures`` and ``make
check_views``::

   SIGNOFF PASS pje: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FIGURE scan_chains_passed 16/16
   FIGURE wire_delay_within_10pct 21.3%
   FIGURE slack_optimism_worst 0.019 ns
   FIGURE hold_optimism_worst 0.250 ns
   FIGURE channel_use_worst 33.5 south-west Metal4
   FIGURE view_timing_margin 0.0462 ns

``make measures`` failed only on the wire-delay measure, the listed pending row, so ``make signoff`` ended
with status 1; the slack correlation passed::

   slack_correlation: func mode, 4_detail_place worst optimism 0.019 ns, 0 endpoints over 0.291 ns
   slack_correlation: func mode, 5_cts worst optimism -0.002 ns, 0 endpoints over 0.291 ns
   slack_correlation: shift mode, 4_detail_place worst optimism -0.198 ns, 0 endpoints over 0.291 ns
   slack_correlation: shift mode, 5_cts worst optimism -0.054 ns, 0 endpoints over 0.291 ns

Then ``signoff run signoff/pje.toml --release`` ran in the same folder (621 s)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=7.6115e+05 ... power_mw=10.358 period_ns=9.708 setup_slack_ns=1.0227 hold_slack_ns=0.047029 ...
   SIGNOFF PASS pje: 30 passed; not applicable: frozen, rebuilt, levels, faults

The excerpts are ``runs/release-1.4-make.txt`` and ``runs/release-1.4.txt``, and the release commit carries
these figures in ``runs/signoff.csv``.

Its final DEF is trial fx1's bit for bit (SHA-256 ``775c619f…ba22d0aef``), and up to detailed placement it is
release 1.3's (the same ``4_detail_place.def``, SHA-256 ``96f56ba9…``). ``scripts/compare_base.py`` on the
final DEFs of runs release-1.4 and release-1.3 found the outline, the pins, the supply grid, the 10 SRAMs and
the 1,722 spare cells and ties the same; against release 1.1's it failed, as it should, on the pins (whose
status release 1.3 changed from placed to fixed) and the spare cells, which release 1.1 does not have.

A first release run, of commit a7f473d in ``/var/cache`` (2,311 s), gave the same final DEF and figures and
SIGNOFF PASS, but the sign-off command's lock check was not applicable there (no locked limits beside that
folder). A second, of a7f473d in ``/work``, was stopped in its route stage once the global route stage's
repair had been held to sizing as well (21539f3). Run release-1.4 is of 32c5f99, which adds that and
``scripts/compare_base.py``.

``make slack_trace`` on run release-1.4 is ``runs/slack_trace_release-1.4.txt``: the endpoints where placement
is now most optimistic are clock gates' enables from ``u_scan_seq.pass_start`` (0.019 ns); the configuration
registers' paths into ``u_block_buf`` keep their placement cells and read 0.2 to 0.5 ns pessimistic.

Figures against release 1.3
---------------------------

The README's table against release 1.3 gives each figure with its run. In short: setup +1.023 ns (was
+1.384), hold +0.047 ns (+0.044), 10.358 mW (10.333; goal 11.0), 761,152 um2 of cells (757,100; goal
762,000), IR drop 0.066% and 0.043% (0.064%, 0.038%), wire-delay correlation 21.3% (21.2%), slack correlation
0.019 ns at placement (1.055), views within 46.2 ps (47.1).

What failed on the way
----------------------

* Scope ``failing`` (trial fc1) repaired nothing at the tree stage and left four clock gate enables 0.556 ns
  short there; routing's repair then closed them, and the estimate after the tree was 0.421 ns optimistic.
* Taking no buffer out (q1f) and sizing with buffering moves only (q4f) met the limit by 0.017 and 0.016 ns,
  too close to rely on.
* The first release run was made in a folder without the locked limits beside it, so its lock check could not
  run, and the second was stopped for the change to the global route stage's repair (above).

Open
----

* The wire-delay correlation (21.3%, against 90%) stands in ``signoff/pending`` as in every release, so the
  block is not signed off.
* The cell area is 848 um2 within its goal, and the power 0.642 mW.
* The setup repair on the global routes is held to sizing as well. Where sizing cannot reach a clock's goal
  there, the flow stops before detailed routing (trial fc2), and the layout has to be mended another way.
* Placement times gated registers at the ideal edge, which is 0.156 ns optimistic on the configuration
  registers' paths; it is within the limit, and no setting models it.
* Review findings R2, R9 and R11 stand as release 1.3 left them. No metal-only change has been made on release
  1.4 yet; the next job makes the first on its routed database.
