Clock trees
===========

The block has two clock trees. ``clk`` reaches every register of the core, the ten SRAMs and the clock gates in
front of the bank read registers and other enabled groups. ``hclk`` reaches only the AHB protocol logic and the
``hclk`` side of the two crossings. Both trees are built by
``flow/pje/clock.tcl`` in the clock tree stage (``make cts``), which prints the sinks of each clock, the
insertion delay and spread of each tree and the balance of every SRAM against its read registers. You can
follow all of it in ``5_cts.log`` of the run folder.

Sinks
-----

The first placement of the full netlist gave the counts below. The script counts them again on every run.

========= ============================ ============================================
Clock     Register clock pins          SRAM clock pins
========= ============================ ============================================
``clk``   about 6,150                  11 (``A_CLK`` of the eight banks and the code table, ``A_CLK`` and
                                       ``B_CLK`` of the histogram)
``hclk``  about 220                    none
========= ============================ ============================================

Targets
-------

=============================== ============ ==========================================================
Figure                          Target       Basis
=============================== ============ ==========================================================
Sinks on one leaf buffer        at most 8    The kit's Liberty sets a fanout limit of 8, which holds on
                                             clock nets too.
Spread of the register arrivals 0.20 ns      2% of the core period, for the built tree. Sign-off holds
                                             the port registers within 300 ps of their mean arrival.
Insertion delay, slow corner    2.0 ns       The 5% early and late derates act on the part of the tree
                                             that two registers do not share. Beyond 2 ns that costs
                                             over 0.1 ns on paths between the far ends of the band.
Slew at register clock pins     about 0.09   The builder's own aim at the slow corner, which keeps the
                                ns           typical corner well inside sign-off's 150 ps.
SRAM clock ahead of its read    0.40 ns,     At 120 MHz the bank read holds only with the SRAM ahead.
registers                       0.30 to 0.70 The bounds come from the read path and the SRAM inputs
                                             (specification, Speed grades).
=============================== ============ ==========================================================

Port budgets count from the mean clock arrival at the port registers. The constraints are therefore read a
second time once the tree is built, and the insertion delay does not enter the port budgets.

SRAMs and read registers
------------------------

A bank read is the longest path of the block. The access takes 7.89 ns at the slow corner, derated, and holds
only with a sharp edge at ``A_CLK``. After the uncertainty and the setup time of the scan flop, about 1.2 ns is
left for the wire from ``A_DOUT`` and the skew between ``A_CLK`` and the read register. Each SRAM clock pin
therefore has a tree buffer of its own. The script checks every SRAM clock net after the tree is built, gives
a buffer of the same size to any SRAM pin that shares its net, and fails the stage if one still does.

The read registers of a bank sit behind the bank's own clock gate, so their branch is one gate deeper than
the SRAM's, and the tree builder leaves the SRAM level with them or slightly ahead. At 120 MHz that is not
enough, so the script then clocks each SRAM earlier through a tap buffer (``sg13g2_buf_8``) put ahead of the
SRAM's own buffer. The tap moves up the tree one branch point at a time, until the SRAM leads the mean of its
read registers by 0.40 ns. It stands at the branch point that it passes, so that the long wire down to the
SRAM hangs on the tap and not on the trunk, and a net already at the fanout limit is passed over for the
branch point above it. Every move slows the trunk a little for the SRAMs below it, so the script repeats the
moves until no SRAM needs one. One branch point of the trunk can be worth more than the whole window, so a
lead of more than 0.50 ns is then taken back with ``sg13g2_buf_2`` balance buffers ahead of the SRAM's own
buffer, one at a time. The read registers are found through the buffers and inverters that placement's
repair puts on the read bits. Placement times the SRAM clock pins with the planned lead, so that its repair
does not chase the bank reads.

At the end of the stage the script reports, for each SRAM, its lead over its read registers and the worst
setup slack of its read paths, with the stage margin, and fails the stage if a lead lies outside 0.30 to 0.70
ns. On release 1.9's layout the leads are 0.40 to 0.47 ns (run release-1.9). The histogram SRAM's read
registers sit behind buffers, and it is clocked ahead like the others.

Up to release 1.8 the SRAM's own buffer was wired straight onto the branch point, and each move loaded the
trunk with the wire down to the SRAM. On release 1.9's trials the spread of the register arrivals grew that
way from 0.136 ns after the tree to 0.325 ns (r19-f7), against the goal of 0.20 ns. With the taps it is
0.146 ns on the release's layout. Sign-off's clock check holds the port registers within 300 ps of their
mean.

Repair after the tree
---------------------

Setup is repaired first. Hold is then repaired with the delay cells of the kit freed for that step alone, and
with a margin of 0.15 ns, because the hold of the SRAM inputs is tracked poorly by the estimate before routing
and because the ECO otherwise adds about 400 hold cells on extracted wires that no earlier stage sees.
Both modes are loaded before the trees are built and for the repair, each at the slow and the fast corner. The
shift mode times the paths between neighbouring scan flops, and it also times the crossings between ``clk`` and
``hclk`` as synchronous, because the tester drives both clocks in phase. The ``hclk`` tree came out about 1 ns
shorter than the ``clk`` tree, so once both are built a chain of ``sg13g2_buf_2`` at the ``hclk`` root delays it
to the mean insertion of ``clk`` (nine or ten cells). The crossings then need little hold delay in the shift mode.

Reading the results
-------------------

The log lines that start with ``flow:`` give the figures. Note that ``report_clock_skew`` counts clock gate
pins as sinks and reads far more skew than the registers see. Use the spread that the script prints, which is
taken over the register clock pins alone. Routing adds to the spread, so compare the routed figure too.
