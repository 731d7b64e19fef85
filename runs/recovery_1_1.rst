Power and area recovery for release 1.1
=======================================

Release 1.0 spent 14.384 mW on the bench's workload and had 806,044 um2 of standard cells (run
release-1). The breakdown of that layout (record "Where release 1.0's area and power go", run
breakdown-1) put 84% of the power in the clock network, and 6.24 mW of it in the clock pins of the 1,536
flops that no gate stopped. On the area side it found 47,784 um2 of tie cells, one for each tied pin,
52,266 um2 of timing repair buffers and 20,915 um2 of hold cells. This record follows each cause through
the trial runs that decided the changes. Every trial ran the whole flow to the finished layout with four
threads, and its power is the sign-off command's power check alone (``--only power``) on that layout.

Clock gates from synthesis
--------------------------

Synthesis can turn register enables into clock gates, and on this block it gated 13 bits at first::

   Note: [SEQ-011] module pje_top: 3 clock gates for 13 bits, of which 0 keep a multiplexer; no gate
   for 74 bits in small sets and 0 with a late or untimed enable

The ungated units' registers do have enables (1,359 enable flops in ``u_hist``, ``u_scan_seq``,
``u_regs``, ``u_write_fifo`` and the others). A trial with the ``scan_mode`` reset bypass taken out of a
copy of the RTL gated 1,065 bits, and one with the RTL as it is but the reset ports and ``scan_mode``
timed as inputs gated 881 bits with 163 gates. Synthesis gates no register whose asynchronous clear comes
from a port that case analysis holds or an exception times, and every clear of the block passes the
bypass. The synthesis script now reads the functional constraints in that view (``pje_synthesis_view``),
and the layout and sign-off read them as before, so no RTL change was needed. The netlist is proved equal
to the RTL. The gates' test enables, tied low by synthesis, are connected to ``scan_en`` at the
floorplan stage.

Synthesis left 655 flops ungated, among them the 256 ``u_hist.bin_valid`` flags, which it builds as
plain flops with the enable folded into their logic, even when the RTL writes all 256 under one enable
(tried in a scratch copy, not kept), and the 136 entry bits of the write FIFO. These two now carry
most of the power that remains in flop clock pins (``u_hist`` 1.45 mW and ``u_write_fifo`` 0.51 mW at
their clock pins in margins-E). Gating them needs a clock gate instantiated in ``pje_hist`` and
``pje_cdc_fifo``, whose unit benches are locked without the gate's model, so it was not done.

Ties
----

Each tied pin had a tie cell of its own (5,235 ``sg13g2_tiehi``, most on ``RESET_B`` of flops without a
reset, and 1,349 ``sg13g2_tielo``), because the layout tool's repair once strung a shared tie net into a
chain of buffers. The placement stage now rebuilds them after global placement over clusters of at most
eight pins, on nets kept from repair. The first version clustered by instance centre and joined pins of
two SRAMs over 1,450 um (review finding CG1). With the pins' own places, ties kept within one macro and
clusters at most 40 um wide and high, 1,308 ties remain and the longest tie net is 133 um.

Crosstalk repair
----------------

The layout tool's repair buffers against crosstalk noise by default, on nets ahead of reset pins, into
SRAMs and over them. A trial turned that off (margins-C against -B): 7,955 um2 less, and 0.215 mW more
power. It was kept on. The same logs show the cause it guards against::

   [WARNING RSZ-9971] Switching neighbours could flip 3 net(s) ahead of set or reset pins:
   _00665__tree_2_3_net may move by 0.70 of the supply.

A glitch of that size on an asynchronous reset net would clear registers, and no check of the
sign-off command looks for it. The 5,500 timing repair buffers do not come from it. They appear inside
timing-driven global placement, drive one to eight pins each, and stay within 4% between placement margins
of 0.60 and 1.45 ns, so most of them serve the fanout limit of 8 that the kit's Liberty and the
constraints set.

Stage and hold margins
----------------------

The needs were measured with ``scripts/slack_correlation.tcl`` and ``scripts/hold_correlation.tcl``
(the flow guide's stage margins section gives the method and the table). Runs margins-A to -E used the
clock gates and the first tie clustering.

.. list-table::
   :header-rows: 1

   * - Run
     - Place / CTS / hold margin (ns)
     - Cells (um2)
     - Hold cells
     - Power (mW)
     - Routed clk slack (ns, flow)
     - Placement need (ns)
     - Post-CTS need (ns)
   * - margins-A
     - 1.45 / 0.30 / 0.15
     - 747,154
     - 2,459
     - 10.790
     - +1.280
     - 0.56
     - 0.24
   * - margins-B
     - 0.90 / 0.30 / 0.15
     - 749,128
     - 2,765
     - 10.589
     - +1.031
     - 0.80
     - 0.12
   * - margins-C (B, crosstalk repair off)
     - 0.90 / 0.30 / 0.15
     - 741,173
     - 2,635
     - 10.804
     - +1.163
     - not measured
     - not measured
   * - margins-D
     - 1.05 / 0.36 / 0.15
     - 740,096
     - 2,279
     - 10.752
     - +1.319
     - 0.79
     - 0.09
   * - margins-E
     - 1.05 / 0.36 / 0.08
     - 725,727
     - 659
     - 10.744
     - +1.324
     - 0.89
     - 0.09

The placement margin moves little here. It came down from 1.45 to 1.05 ns, the largest need on the closing
flow plus the spread between the two runs at that margin, and the post-CTS margin went from 0.30 to 0.36 ns
for the same reason. The hold margin after the tree was the larger cause: at 0.15 ns the stage padded
endpoints that meet on extracted wires anyway, and at 0.08 ns, which covers the estimate's optimism on
register and scan paths (at most 0.071 ns), the ECO repairs the SRAM inputs on extracted wires and
the block has 1,620 hold cells fewer.

A whole sign-off of margins-E (run full-1, commit 1e83b3e, the same DEF) passed every check but the
record, which the new figures were expected to fail::

   figures: ... cell_area_um2=7.2573e+05 wire_length_um=3.3742e+06 power_mw=10.744 period_ns=9.708
   setup_slack_ns=1.3417 hold_slack_ns=0.07941 ...
   SIGNOFF FAIL pje (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Goals
-----

signoff/pje.toml now holds goals of at most 11.0 mW (23.5% below release 1.0) and 740,000 um2 (8.2%
below). The tie fix after the review moved the layout to 729,946 um2 and 10.813 mW, and release 1.1 met
both goals (run release-1.1, goals 4 of 4).

Passes and pauses
-----------------

The breakdown's method (``make pass_power``) ran on release 1.1's layout with the sign-off power check's
parasitics of the same DEF (run pass-1.1, on a working build of commit 63abba7 whose ``final.def`` has the
same hash as the release clone's). Both columns share the method's caveat: the layout tool's simulation reads
the passes low, so the pass figures are lower bounds.

.. list-table::
   :header-rows: 1

   * - Window
     - Release 1.0 (breakdown-1, mW)
     - Release 1.1 (pass-1.1, mW)
   * - Encode pass of scan 1
     - 14.045
     - 11.811
   * - Pause before it
     - 9.100
     - 7.051
   * - Encode passes of scans 0 to 6
     - 16.958
     - 14.744
   * - Counting passes of scans 0 to 6
     - 17.633
     - 15.364
   * - Pauses before an encode pass, scans 0 to 6
     - 9.053
     - 6.997
   * - Whole run, this method
     - 11.949
     - 9.983
   * - Whole run, sign-off
     - 14.384
     - 10.813

The pauses fell by 23% and the passes by 13% or more. What still runs in a pause is mostly the clock trees
down to the gates, the SRAMs' clock pins and the 655 ungated flops.

Not done
--------

* ``u_hist.bin_valid`` and the write FIFO's entries stay ungated (see above).
* The timing repair buffers of global placement were not reduced. They follow the fanout limit.
* The pass and pause power of the breakdown's method reads the passes low (see above).
* Each trial is one run of the flow. The spread between runs is taken from pairs of runs that differ
  in one setting, not from repeated runs with other seeds.
